include = "signoff/tse_slice.limits.toml"
design = "designs/tse_slice.json"
patience = 3

# The routed database of the last ECO round; the later rounds' make targets
# read the round before with -D variant=eco or eco2.
[vars]
variant = "eco3"

# Power at the peak workload: the unpruned search of test=workload, between
# the two figures that the bench prints around it, while the capture bus
# carries a random word in every cycle.
[power]
workload = "test=workload"
from_ns = "search_start_ns"
to_ns = "search_end_ns"

[files]
synth = "build/slice/results/ihp-sg13g2/tse_slice/base/1_2_yosys.v"
odb = "build/slice/results/ihp-sg13g2/tse_slice/$variant/6_final.odb"
gds = "build/slice/results/ihp-sg13g2/tse_slice/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The bench runs the whole top, whose superblock memory lies outside the slice.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The slice has no reset synchronizer, and its clock gates open on scan_en,
# so test_mode is only carried for the common test interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass, and its clock gates take scan_en as test enable"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the floorplan and placement scripts"

# Partition budgets: the top holds a flop and up to 1.5 mm of spine wire on
# each side of a slice port, and takes 4.0 ns of the 7.5 ns period.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10
