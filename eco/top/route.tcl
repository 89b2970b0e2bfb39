# Routing of the ECO, sourced by eco1.tcl after global_route -end_incremental.
#
# Every released wire is FIXED while the new nets are routed, so that the
# router moves none of them (wires.tcl), but those over pins that pin access
# left blocked (movable, from access.tcl). The router keeps a net's FIXED
# state for the whole session from its first run: in trials, nets made
# ROUTED after a first run and cleared of their wires were not routed again.
# So the movable wires are chosen once, before routing. The stage compares
# each released wire from before the global route with the routed one,
# lists those that changed, and stops if any violation is left.

puts "eco1: [dict size $kept] released nets had their wires before the global route"
set fixed_count 0
dict for {name entry} $kept {
  if {$name ni $movable} {
    set_wire_type [lindex $entry 0] FIXED
    incr fixed_count
  }
}
puts "eco1: $fixed_count released wires FIXED while routing, [expr {[dict size $kept] - $fixed_count}] movable"
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 24 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set round 0
while {[check_antennas] > 0 && $round < 2} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
puts "eco1: [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log] antenna nets after $round rounds"
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "eco1: $violations routing violations left"
}

set changed {}
dict for {name entry} $kept {
  lassign $entry net shapes
  set_wire_type $net ROUTED
  if {[wire_shapes $net] ne $shapes} {
    lappend changed $name
  }
}
set report [open $::env(REPORTS_DIR)/eco1_released_nets.txt w]
puts $report "# released nets left movable over blocked pins ([llength $movable])"
foreach name $movable {
  puts $report $name
}
puts $report "# released nets whose wires routing changed ([llength $changed])"
foreach name [lsort $changed] {
  puts $report $name
}
close $report
puts "eco1: [llength $changed] released nets that kept their wires changed; with the [dict size $touched] that lost them, [expr {[dict size $touched] + [llength $changed]}] nets rerouted"
