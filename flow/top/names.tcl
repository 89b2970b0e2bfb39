# NAMES
# The fanout guard (clock_fanout.tcl) gave each of its buffers the name of
# the net that the buffer drives until the third one-piece make signoff run
# (runs/14). A SPEF node "NET:25" then reads as pin 25 of the instance NET
# (STA-1652), so those nets lost their parasitics, and Yosys refuses a
# netlist in which a cell and a wire share a name. This stage takes a routed
# database made so, and gives each such buffer and its net the names that
# the guard now gives them: clkfanout_buf_STEM and clkfanout_net_STEM. Only
# names change: no cell, pin, wire or placement. Any other instance whose
# name is also a net's stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set renamed 0
set others {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {![regexp {^clkfanout_(\d+_.*)$} $name -> stem]} {
    lappend others $name
    continue
  }
  set inst_name "clkfanout_buf_$stem"
  set net_name "clkfanout_net_$stem"
  if {[$block findInst $inst_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    error "names: $inst_name or $net_name exists already"
  }
  $inst rename $inst_name
  $net rename $net_name
  puts "names: $name -> instance $inst_name, net $net_name"
  incr renamed
}
if {[llength $others] > 0} {
  error "names: [llength $others] other instances share a net's name: [lrange $others 0 9]"
}
puts "names: $renamed buffers and nets renamed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
