# PORT BUDGETS AFTER THE TREE
# With the tree built the SDC is read again, so each port delay counts from
# the mean clock arrival. Timing repair runs here instead of in the stock
# clock tree step (SKIP_CTS_REPAIR_TIMING).
# Clock buffers over the fanout limit are split first (clock_fanout.tcl).
source [file join [file dirname [info script]] clock_fanout.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]

repair_timing_helper
detailed_placement
check_placement -verbose
