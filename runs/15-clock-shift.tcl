# Clock arrivals at every register clock pin of a routed top, for
# runs/15-clock-shift.py, which compares two databases. Read in OpenROAD:
#   LIBS  cell, SRAM and slice Liberty files of one corner
#   ODB   the routed top; SPEF its sign-off extraction at that corner
#   SDC   constraints/tse_top_func.sdc; NETS clock nets to list in full
#   OUT   the arrival list, one line a clock pin:
#         pin arrival net parent-net
#         and for each net of NETS: "net NAME driver-arrival x y", then
#         "load PIN arrival slew x y" a load
source [file join [file dirname [info script]] 15-load.tcl]
set out [open $::env(OUT) w]
foreach pin [get_pins -hier */CLK] {
  set net [get_nets -of_objects $pin]
  set parent "-"
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $drivers] == 1} {
    set input [get_pins -quiet [get_full_name [get_cells -of_objects $drivers]]/A]
    if {[llength $input] == 1} {
      set parent [get_full_name [get_nets -of_objects $input]]
    }
  }
  puts $out "[get_full_name $pin] [get_property $pin arrival_max_rise] [get_full_name $net] $parent"
}
foreach name $::env(NETS) {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
  lassign [$inst getLocation] x y
  puts $out "net $name [get_property $driver arrival_max_rise] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    puts $out "load [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
}
close $out
