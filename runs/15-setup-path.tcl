# The worst setup path of the ECO database, load_word_q[2] to cfg_data[6],
# with both clock paths expanded, for runs/15-setup-path.txt. Read in
# OpenROAD, once for each database:
#   LIBS  cell, SRAM and slice Liberty files of the slow corner
#   ODB   the routed top; SPEF its sign-off extraction at that corner
#   SDC   constraints/tse_top_func.sdc
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_checks -from [get_cells -hier *load_word_q[2]*] -to [get_cells -hier *cfg_data[6]*] \
  -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 3
