# SESSION
# The routed top, both corners loaded, with the extraction that sign-off made
# of it for each corner (capacitance scaled by 1.12 slow and 0.88 fast).
# TOP_ECO_ROUND is 1 for the round on the routed top and 2 for the round on
# the first round's database; round 2 adds the steps marked so below.
proc box_x {box} { expr {([$box xMin] + [$box xMax]) / 2} }
proc box_y {box} { expr {([$box yMin] + [$box yMax]) / 2} }
set eco_round [expr {[info exists ::env(TOP_ECO_ROUND)] ? $::env(TOP_ECO_ROUND) : 1}]
puts "eco: round $eco_round"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set ::spef_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
proc read_signoff_spef {} {
  foreach corner $::env(CORNERS) {
    set spef [file join $::env(TOP_ECO_SPEF_DIR) [dict get $::spef_files $corner]]
    if {![file exists $spef]} {
      error "eco: no sign-off extraction $spef"
    }
    read_spef -corner $corner $spef
  }
}
# Placement estimates first, so that the repairs below estimate each net that
# they change or make; the extraction then replaces them on every other net.
# Without a source of estimates, the first round on the rebuilt top timed its
# new nets with no wire: it read +0.106 ns after repair where sign-off read
# -0.568 ns, through a new fanout buffer (sg13g2_buf_1) on 222 fF
# (runs/11-top-closure.rst). The resizer refuses to start while edits made
# outside it (diodes, moved loads) wait for new estimates (EST-0104), so the
# pair is repeated after such edits.
proc eco_parasitics {} {
  estimate_parasitics -placement
  read_signoff_spef
}
# The platform's wire RC, scaled to sign-off's extraction. On 1,665 sampled
# signal nets of the rebuilt top's first round (build/top7), the slow
# corner's extracted wire capacitance was 1.31 times the placement estimate
# in all, 1.32 on nets of 50 to 100 fF and 1.36 above 100 fF, where the
# repairs' cells sit: routes run longer than their Steiner trees, and
# sign-off scales capacitance by 1.12 at the slow corner. Capacitance takes
# 1.35 and resistance, which follows length alone, 1.35 / 1.12.
set rc_file [file join $::env(PLATFORM_DIR) setRC.tcl]
set rc_text [read [set rc_channel [open $rc_file]]]
close $rc_channel
if {![regexp {set_wire_rc -signal -resistance ([0-9.Ee+-]+) -capacitance ([0-9.Ee+-]+)} $rc_text -> rc_r rc_c]} {
  error "eco: no signal wire RC in $rc_file"
}
set_wire_rc -signal -resistance [expr {$rc_r * 1.35 / 1.12}] -capacitance [expr {$rc_c * 1.35}]
puts "eco: signal wire RC [expr {$rc_r * 1.35 / 1.12}] kohm/um and [expr {$rc_c * 1.35}] pF/um for estimates"
read_signoff_spef
source $::env(FASTROUTE_TCL)
puts "eco: slack before the round, func mode and with scan_en and test_mode free"
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
unset_case_analysis [get_ports {scan_en test_mode}]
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
eco_parasitics

# SCAN PORT BUFFERS
# The spine's scan ports are joined to their chains after the port buffers
# were placed, so each one still meets a flop directly. Ports that reach only
# a slice pin are left alone, and an antenna diode on a port net is no load.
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
    if {[$master isBlock] || [string match {sg13g2_antenna*} [$master getName]]} {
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

# Nets that the round changes without changing a cell; they are rerouted too.
set extra_nets [dict create]

# SCAN OUTPUT BUFFER LOADS (round 2)
# insert_buffer puts the buffer of an output port at the driver, so the
# first round's buffer also drove the flop's functional loads. They go back
# to the buffer's input net, and the buffer drives the port alone.
if {$eco_round >= 2} {
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
      continue
    }
    set buffer [[lindex $drivers 0] getInst]
    if {![string match {sg13g2_buf_*} [[$buffer getMaster] getName]]} {
      continue
    }
    set input_net [[$buffer findITerm A] getNet]
    foreach load $loads {
      $load disconnect
      $load connect $input_net
    }
    incr moved [llength $loads]
    dict set extra_nets [$net getName] $net
    dict set extra_nets [$input_net getName] $input_net
  }
  puts "eco: $moved loads moved off scan output port nets"
}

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

# CLOCK SINKS FAR FROM THEIR DRIVER (round 2)
# A register whose clock pin lies over 150 um from the clock buffer that
# drives it, as u_l1_scan.held_valid_q did on a level-6 branch of
# clk_core_regs, takes the nearest leaf buffer of the same tree that has
# fewer than 8 sinks (the kit's fanout limit).
if {$eco_round >= 2} {
  set sink_reach [expr {150 * $dbu}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> tree]} {
      lappend leaves [list $inst $tree]
    }
  }
  set rehomed 0
  set no_leaf 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^clkbuf_(?:leaf_)?[0-9_]+_([a-z].*)$} [$driver getName] -> tree]} {
      continue
    }
    set driver_box [$driver getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"
          || ![string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs([box_x $box] - [box_x $driver_box]) + abs([box_y $box] - [box_y $driver_box])}]
      if {$distance <= $sink_reach} {
        continue
      }
      set best "NULL"
      set best_distance $distance
      foreach leaf $leaves {
        lassign $leaf leaf_inst leaf_tree
        if {$leaf_tree ne $tree} {
          continue
        }
        set leaf_net [[$leaf_inst findITerm X] getNet]
        if {[llength [$leaf_net getITerms]] > 8} {
          continue
        }
        set leaf_box [$leaf_inst getBBox]
        set leaf_distance [expr {abs([box_x $box] - [box_x $leaf_box]) + abs([box_y $box] - [box_y $leaf_box])}]
        if {$leaf_distance < $best_distance} {
          set best $leaf_net
          set best_distance $leaf_distance
        }
      }
      if {$best eq "NULL"} {
        incr no_leaf
        continue
      }
      puts "eco: [$inst getName] moves from [$net getName] ([expr {$distance / $dbu}] um) to [$best getName] ([expr {$best_distance / $dbu}] um)"
      $iterm disconnect
      $iterm connect $best
      dict set extra_nets [$net getName] $net
      dict set extra_nets [$best getName] $best
      incr rehomed
    }
  }
  puts "eco: $rehomed clock sinks moved to a leaf; $no_leaf others over 150 um from their driver have no nearer leaf with room"
}

# Round 2 moved loads and clock sinks by hand above.
if {$eco_round >= 2} {
  eco_parasitics
}

# CLOCK PIN SLEW (round 2)
# A register clock pin at the end of a long gated-tree wire gets a buffer of
# its own beside it. On the first round's database, the words of the APB
# table hang from one gate each, with their registers spread up to 640 um
# along the spine, and sign-off's clocks check found 11 pins over 150 ps at
# the typical corner (181 ps at u_apb_regs.gen_table[5].u_word.value[27]).
# Those pins read 0.187 to 0.240 ns at the slow corner and every pin under
# the limit read at most 0.175 ns there, so 0.16 ns at the slow corner
# picks them with margin. The repairs below then see the new delay.
if {$eco_round >= 2} {
  set slew_limit 0.16
  set slow_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
      continue
    }
    if {[get_property $pin slew_max] > $slew_limit} {
      lappend slow_pins $pin
    }
  }
  set clock_buffer_count 0
  foreach pin $slow_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    set index [incr clock_buffer_count]
    puts "eco: [get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns gets eco_clock_buffer_$index"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
      -location [list [expr {[box_x $box] / double($dbu)}] [expr {[box_y $box] / double($dbu)}]] \
      -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
  }
  puts "eco: $clock_buffer_count register clock pins over $slew_limit ns buffered"
}

# REPAIR
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05 -skip_gate_cloning
# Setup is repaired in the functional mode, with scan_en and test_mode held
# at 0 as sign-off's func mode holds them: left free, the scan enable's path
# into the clock gates' enables (-1.128 ns at 7.5 ns, a shift-mode path that
# has 40 ns) stood first among the round's setup misses.
# Round 2 repairs to 0.2 ns: on the rebuilt top (build/top8) it printed
# +0.100 ns after repair, and sign-off then read -0.044 ns on its database,
# through an sg13g2_inv_1 on 119 fF and an sg13g2_buf_1 on 203 fF
# (runs/11-top-closure.rst): 0.144 ns between the round's view and
# sign-off's.
set setup_margin [expr {$eco_round >= 2 ? 0.2 : 0.1}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
detailed_placement
check_placement -verbose
puts "eco: slack after repair in func mode, on the extraction read above and placement estimates on changed nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
unset_case_analysis [get_ports {scan_en test_mode}]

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
foreach {name net} $extra_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"

# NETS ROUTED AFRESH
# TOP_ECO_REROUTE_NETS names clock port nets whose pin sits at the minimum
# pin pitch between others, so that their rule's 0.42 um spacing can't hold
# there (clk_core on the old south-channel plan, pclk among the APB pins).
# Each loses its wire and its non-default rule, and so does each net with a
# port within 5 um of it. The pins are connected again so that global
# routing takes the nets as new.
set fresh [dict create]
if {[info exists ::env(TOP_ECO_REROUTE_NETS)] && $::env(TOP_ECO_REROUTE_NETS) ne ""} {
  set near [expr {5 * $dbu}]
  foreach name $::env(TOP_ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    $net setNonDefaultRule NULL
    dict set fresh $name $net
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      foreach other [$block getBTerms] {
        set other_box [$other getBBox]
        if {abs([box_x $other_box] - [box_x $box]) <= $near
            && abs([box_y $other_box] - [box_y $box]) <= $near} {
          dict set fresh [[$other getNet] getName] [$other getNet]
        }
      }
    }
  }
  foreach net [dict values $fresh] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "eco: [dict size $fresh] nets routed afresh: [dict keys $fresh]"
}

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
