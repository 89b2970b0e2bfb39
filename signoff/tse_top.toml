include = "signoff/tse_top.limits.toml"
design = "design.json"
patience = 4

# The routed database of the second ECO round (make top-eco2); its make
# targets read the databases before it with -D variant=base and eco. A
# layout run in another work folder is read with -D work=FOLDER.
[vars]
variant = "eco2"
work = "top"

# The kit's main DRC rules only, as sign-off runs them at a release of over
# 10,000 cells: with the extra rules one tile of the top took over 3 hours
# (runs/08-eco-rounds.rst). The slice runs both rule sets.
[decks]
extra_rules = false

# Power at the peak workload: the unpruned search of test=workload, between
# the two figures that the bench prints around it, while the capture bus
# carries a random word in every cycle.
[power]
workload = "test=workload"
from_ns = "search_start_ns"
to_ns = "search_end_ns"

[files]
synth = "build/$work/results/ihp-sg13g2/tse_top/base/1_2_yosys.v"
odb = "build/$work/results/ihp-sg13g2/tse_top/$variant/6_final.odb"
gds = "build/$work/results/ihp-sg13g2/tse_top/$variant/6_final.gds"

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
gds = "build/slice/results/ihp-sg13g2/tse_slice/eco3/6_final.gds"
lib = { slow = "build/slice/abstract/tse_slice_slow.lib", typical = "build/slice/abstract/tse_slice_typ.lib", fast = "build/slice/abstract/tse_slice_fast.lib" }

# Bits that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["cand_data[20]", "cand_data[21]", "cand_data[22]", "cand_data[23]", "cand_data[24]", "cand_data[25]", "cand_data[26]", "cand_data[27]", "cand_data[28]", "cand_data[29]"]
reason = "a candidate word carries the block number in bits 9:0 and the term hits in bits 19:10; bits 29:20 are zero (doc/interface.rst, Candidate stream)"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "rec_tdata[90]", "rec_tdata[91]", "rec_tdata[92]", "rec_tdata[93]", "rec_tdata[94]", "rec_tdata[95]"]
reason = "PADDR bits 1:0 are ignored for word access, and descriptor bits 95:90 are reserved (doc/interface.rst, Ports and Record descriptor)"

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

# CROSSINGS
# Commands and their acknowledgements cross as toggles, each through a
# tse_sync chain and an edge flop.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.load_toggle", "u_apb_regs.start_toggle", "u_apb_regs.status_request_toggle", "u_search_ctrl.core_idle", "u_search_ctrl.load_done_toggle", "u_search_ctrl.search_end_toggle", "u_search_ctrl.status_ack_toggle"]
reason = "LOAD, START and status request toggles into clk_core, and the idle level and done and acknowledge toggles into pclk, each through tse_sync"

# Each reset is released through its own synchronizer in its own domain and
# reaches the other domain through another one, as a synchronous clear.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_q", "u_core_reset_sync.second_q"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through tse_reset_sync in clk_core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_q", "u_apb_reset_sync.second_q"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through tse_reset_sync in pclk"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_apb_regs.u_rst_core_sync.stage_q"]
modes = ["func"]
reason = "core reset seen in pclk through tse_sync, as the synchronous clear that refuses LOAD and START"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_search_ctrl.u_presetn_sync.stage_q"]
modes = ["func"]
reason = "APB reset seen in clk_core through tse_sync, as the synchronous clear that aborts a search"

# Configuration written over APB is held: writes are refused from LOAD until
# the next search ends, and START values until that search ends, so the core
# copies them only after the synchronized toggle.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.gen_term[*].u_address_hi.value", "u_apb_regs.gen_term[*].u_address_lo.value", "u_apb_regs.gen_term[*].u_id_op.value", "u_apb_regs.gen_term[*].u_fields.value", "u_apb_regs.gen_term[*].u_win_hi.value", "u_apb_regs.gen_term[*].u_win_lo.value", "u_apb_regs.gen_table[*].u_word.value"]
reason = "term values, windows and the truth table, held while LOAD runs and copied by clk_core after the LOAD toggle is synchronized"

# RANGE and LINK are held from START until the search ends, and the core
# takes them into its own registers on the synchronized START event.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.range_lo", "u_apb_regs.range_hi", "u_apb_regs.link", "u_apb_regs.link_enable"]
reason = "range and link, refused while a search runs and copied by clk_core on the synchronized START toggle"

[[crossing]]
scheme = "qualified"
from = ["u_search_ctrl.status_word"]
reason = "capture status word, which has no reset and changes only on a status request, taken by pclk after the acknowledge toggle is synchronized"

# The search result is held in clk_core from the end beat to the next START,
# and pclk takes it on the synchronized search-end event, which comes only
# after the end beat and before another START can be accepted.
[[crossing]]
scheme = "qualified"
from = ["u_search_ctrl.result_cycles", "u_search_ctrl.result_candidates"]
reason = "search result word, held in clk_core from the end beat until the next START and taken by pclk on the synchronized search-end event"
