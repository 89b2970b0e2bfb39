include = "signoff/tse_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/results/ihp-sg13g2/tse_top/base/1_2_yosys.v"
odb = "build/top/results/ihp-sg13g2/tse_top/base/6_final.odb"
gds = "build/top/results/ihp-sg13g2/tse_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "tse_slice"
lef = "build/slice/abstract/tse_slice.lef"
gds = "build/slice/results/ihp-sg13g2/tse_slice/eco/6_final.gds"
lib = { slow = "build/slice/abstract/tse_slice_slow.lib", typical = "build/slice/abstract/tse_slice_typ.lib", fast = "build/slice/abstract/tse_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the floorplan and placement scripts"

# Project budgets beside the locked ones: scan ports take a quarter of the
# functional period, and shift mode keeps the functional port budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.875]
output_ns = [0.0, 1.875]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10
