# SESSION
# The routed top, both corners loaded, with the extraction that sign-off made
# of it for each corner (capacitance scaled by 1.12 slow and 0.88 fast).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set spef_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
foreach corner $::env(CORNERS) {
  set spef [file join $::env(TOP_ECO_SPEF_DIR) [dict get $spef_files $corner]]
  if {![file exists $spef]} {
    error "eco: no sign-off extraction $spef"
  }
  read_spef -corner $corner $spef
}
source $::env(FASTROUTE_TCL)
puts "eco: slack before the round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ANTENNAS LEFT BY ROUTING
# Detailed routing ran without its own antenna rounds, so the diodes for the
# nets it left over the rule are added here and routed with the repairs.
remove_fillers
puts "eco: [check_antennas] antenna nets after routing"
repair_antennas

global_route -start_incremental

# SCAN PORT BUFFERS
# The spine's scan ports are joined to their chains after the port buffers
# were placed, so each one still meets a flop directly. Ports that reach only
# a slice pin are left alone.
set buffer_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in*} $name] && ![string match {scan_out*} $name]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 1
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set logic 1
    set is_buffer [string match {sg13g2_buf_*} [$master getName]]
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      set buffered [expr {$buffered && $is_buffer}]
    }
  }
  if {$buffered || !$logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / double([$block getDbUnitsPerMicron])}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / double([$block getDbUnitsPerMicron])}]
  set index [incr buffer_count]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
}
puts "eco: $buffer_count scan ports buffered"

# SRAM READ DATA BUFFERS
# The kit limits an SRAM output to 64 fF, and repair_design leaves macro
# outputs alone. A superblock read bit whose farthest gate lies over 150 um
# from its pin gets a buffer beside the pin.
set dbu [$block getDbUnitsPerMicron]
set reach_limit [expr {150 * $dbu}]
set read_buffer_count 0
foreach inst [$block getInsts] {
  if {![string match {RM_IHPSG13_*} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set reach 0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      set load_box [[$load getInst] getBBox]
      set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
      set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
      set reach [expr {max($reach, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
    }
    if {$reach <= $reach_limit} {
      continue
    }
    set index [incr read_buffer_count]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name eco_read_buffer_$index -net_name eco_read_net_$index
  }
}
puts "eco: $read_buffer_count SRAM outputs buffered"

# REPAIR
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05 -skip_gate_cloning
repair_timing -setup -setup_margin 0.1 -skip_gate_cloning
detailed_placement
check_placement -verbose
puts "eco: slack after repair, on the extraction read above"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REROUTE
# Every net on a new, resized or moved cell loses its wires, so the router
# takes them again from their new guides.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

# The top's first routing held 4 to 6 violations from its 20th iteration to
# its 64th, so the ECO stops at the 24th and leaves the rest to sign-off.
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 24 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set round 0
while {[check_antennas] > 0 && $round < 2} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
puts "eco: [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] antenna nets after $round rounds"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
