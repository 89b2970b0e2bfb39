include = "signoff/tse_top.limits.toml"
design = "eco/design.json"
patience = 4

# Release 1.1: the RESULT register added by an ECO on the routed 1.0 top
# (make top-eco1). The patched sources are the copy in build/eco1/src that
# make applies eco/release-1.1.patch to.
[vars]
variant = "eco1"
work = "top"

# The kit's extra DRC rules as well as the main ones, which no release run
# of the top has had.
[decks]
extra_rules = true

# Power at the peak workload: the unpruned search of test=workload, between
# the two figures that the bench prints around it, while the capture bus
# carries a random word in every cycle.
[power]
workload = "test=workload"
from_ns = "search_start_ns"
to_ns = "search_end_ns"

# The 1.0 routed top as the ECO found it. Everything that the ECO adds or
# takes away is named below:
# - eco1_*: the copied cones, the read path's AND-OR gates and decode, the
#   leaf clock buffers and their nets, the constant cells, the buffers that
#   keep released nets within the fanout limit and those added by repair
# - u_search_ctrl.result_* and u_apb_regs.result_q*: the new registers,
#   named as in the patched netlist, which are sinks of the new leaves
# Fill is taken out and placed again around the new cells, which the check
# does not count as a change.
[frozen]
start = "build/$work/results/ihp-sg13g2/tse_top/eco2/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco1_*", "u_search_ctrl.result_*", "u_apb_regs.result_q*"]
reason = "the RESULT register's cells, clock leaves, constants, fanout buffers and repair buffers are added by the ECO"

# ECO size targets, from the patch and the stage's steps: 184 cells in the
# copied cones (56 registers), 32 in the read path, 27 constants, at least
# 8 leaf clock buffers, up to 5 fanout buffers and up to 56 scan delay cells
# make at most 312, with 10 % for repair. Nets: one for each new cell's
# output and about 130 released nets that gain or lose a pin (scan, reset,
# scan enable, clock and apb_rdata nets).
[[goal]]
figure = "cells_added"
max = 345

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

[files]
synth = "build/eco1/synth/results/ihp-sg13g2/tse_top/base/1_2_yosys.v"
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
gds = "build/slice/results/ihp-sg13g2/tse_slice/eco2/6_final.gds"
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
reason = "capture status word, held in clk_core after a status request and taken by pclk after the acknowledge toggle is synchronized"

# The search result is held in clk_core from the end beat to the next START,
# and pclk takes it on the synchronized search-end event, which comes only
# after the end beat and before another START can be accepted.
[[crossing]]
scheme = "qualified"
from = ["u_search_ctrl.result_cycles", "u_search_ctrl.result_candidates"]
reason = "search result word, held in clk_core from the end beat until the next START and taken by pclk on the synchronized search-end event"
