# The worst setup path of the ECO database, load_word_q[2] to cfg_data[6],
# with both clock paths expanded, for runs/15-setup-path.txt. Read in
# OpenROAD, once for each database:
#   LIBS  cell, SRAM and slice Liberty files of the slow corner
#   ODB   the routed top; SPEF its sign-off extraction at that corner
#   SDC   constraints/tse_top_func.sdc
source [file join [file dirname [info script]] 15-load.tcl]
report_checks -from [get_cells -hier *load_word_q[2]*] -to [get_cells -hier *cfg_data[6]*] \
  -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 3
