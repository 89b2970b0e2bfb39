# SESSION
# The routed slice from the run before, with both corners loaded. The first
# round reads that run's own extraction for each corner. A later round reads
# the extraction that sign-off made of the database before it, one file a
# corner: sign-off scales capacitance by 1.12 at the slow corner and by 0.88
# at the fast one, and only that extraction has wires for the nets that the
# round before rerouted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SLICE_ECO_SPEF_DIR)] && $::env(SLICE_ECO_SPEF_DIR) ne ""} {
  set spef_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
  foreach corner $::env(CORNERS) {
    set spef [file join $::env(SLICE_ECO_SPEF_DIR) [dict get $spef_files $corner]]
    if {![file exists $spef]} {
      error "eco: no sign-off extraction $spef"
    }
    read_spef -corner $corner $spef
  }
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SLICE_BASE_SPEF)
  }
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

remove_fillers
global_route -start_incremental

# SCAN PORT BUFFERS
# The scan ports are joined to their chains after the port buffers were
# placed, so each one still meets a flop directly.
set buffer_count 0
set moved_load_count 0
set logic_buffer_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in*} $name] && ![string match {scan_out*} $name]} {
    continue
  }
  # An input is buffered when every load is a buffer, an output when its
  # driver is one.
  set net [$bterm getNet]
  set buffered 1
  foreach iterm [$net getITerms] {
    set is_buffer [string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      set buffered [expr {$buffered && $is_buffer}]
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / double([$block getDbUnitsPerMicron])}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / double([$block getDbUnitsPerMicron])}]
  set index [incr buffer_count]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  # insert_buffer hangs every load of an output's net on the new buffer, so a
  # chain's last flop that also feeds logic would reach that logic through
  # the port's driver, whose delay then follows the top's load on the pin,
  # which the slice's 10 fF port load does not show. Those loads move to a
  # second buffer on the flop's net, placed among them, and the port buffer
  # drives the port alone. Antenna diodes stay on the wire that they guard.
  if {[$bterm getIoType] eq "OUTPUT"} {
    set port_net [$bterm getNet]
    set port_buffer [[$port_net getFirstOutput] getInst]
    set logic_loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$port_net getITerms] {
      set load_inst [$iterm getInst]
      if {$load_inst eq $port_buffer || [[$load_inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      lappend logic_loads $iterm
      lassign [$load_inst getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    if {[llength $logic_loads] > 0} {
      set logic_buffer [odb::dbInst_create $block [$port_buffer getMaster] eco_logic_buffer_$index]
      set logic_net [odb::dbNet_create $block eco_logic_net_$index]
      $logic_buffer setLocation [expr {$sum_x / [llength $logic_loads]}] [expr {$sum_y / [llength $logic_loads]}]
      $logic_buffer setPlacementStatus PLACED
      [$logic_buffer findITerm A] connect [[$port_buffer findITerm A] getNet]
      [$logic_buffer findITerm X] connect $logic_net
      foreach iterm $logic_loads {
        $iterm disconnect
        $iterm connect $logic_net
      }
      incr logic_buffer_count
      incr moved_load_count [llength $logic_loads]
    }
  }
}
puts "eco: $buffer_count scan ports buffered, $moved_load_count loads of output ports moved to $logic_buffer_count logic buffers"

# SRAM READ DATA BUFFERS
# The kit limits an SRAM output to 64 fF, and repair_design leaves macro
# outputs alone. A read-data bit whose first gate lies over 150 um from its
# pin gets a buffer beside the pin.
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
# Capacitance on long read-data and timestamp wires first, then hold with the
# margin that the extraction's nominal RC leaves to the fast corner. Sign-off
# takes 1.12 times that capacitance at the slow corner and counts the antenna
# diodes added below, so setup is repaired to 0.2 ns and slew and
# capacitance to 80 % of their limits.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.06 -skip_gate_cloning
repair_timing -setup -setup_margin 0.2 -skip_gate_cloning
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

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Rerouted nets can break the antenna rule again, so diodes are added and
# routed until none is left, three rounds at most.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
if {[check_antennas] > 0} {
  error "eco: antenna violations remain after $round rounds"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
