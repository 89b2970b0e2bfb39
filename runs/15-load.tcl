# The session that runs/15-clock-shift.tcl and runs/15-setup-path.tcl read:
#   LIBS  cell, SRAM and slice Liberty files of one corner
#   ODB   the routed top; SPEF its sign-off extraction at that corner
#   SDC   constraints/tse_top_func.sdc
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
