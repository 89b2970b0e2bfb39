# SESSION
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] access.tcl]

# Sign-off's extraction of the 1.0 top for every net that keeps its wires,
# and placement estimates for the nets that the ECO makes or changes.
set spef_files [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
proc read_released_spef {} {
  foreach corner $::env(CORNERS) {
    set spef [file join $::env(ECO_SPEF_DIR) [dict get $::spef_files $corner]]
    if {![file exists $spef]} {
      error "eco1: no sign-off extraction $spef"
    }
    read_spef -corner $corner $spef
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_released_spef
source $::env(FASTROUTE_TCL)

puts "eco1: slack of the released top in func mode"
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
unset_case_analysis [get_ports {scan_en test_mode}]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# LOOK-UPS
# Database names escape the brackets of Verilog names.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\ {}} $name
}

set registers [dict create]
foreach inst [$block getInsts] {
  set q [$inst findITerm Q]
  if {![string match {sg13g2_*df*} [[$inst getMaster] getName]] || $q eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  dict set registers [lindex [split [plain_name [$inst getName]] \$] 0] $inst
  dict set registers [plain_name [[$q getNet] getName]] $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Antenna diodes are no load for the fanout limit.
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match {sg13g2_antenna*} [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# An input port is read after its port buffer.
proc port_net {name} {
  set bterm [$::block findBTerm [db_name $name]]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm $name]
  }
  if {$bterm eq "NULL"} {
    error "eco1: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match {sg13g2_buf_*} [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm X] getNet]
    }
  }
  return $net
}

proc register_net {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name in the released top"
  }
  [[dict get $::registers $name] findITerm Q] getNet
}

# CELLS FROM THE PATCHED NETLIST
# Registers are made as scan flops, as the floorplan's scan swap made the
# released ones; their clock, reset, scan and constant pins are joined once
# they are placed.
set new_nets [dict create]
set new_cells {}
set is_new [dict create]
set new_registers {}
set late_pins {}
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      error "eco1: net $name exists in the released top"
    }
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  dict get $::new_nets $name
}

proc eco_cell {name master pins {kind logic}} {
  if {$kind eq "register"} {
    set master [regsub {^sg13g2_df} $master sg13g2_sdf]
  }
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::block $master_object [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: cell $name exists in the released top"
  }
  lappend ::new_cells $inst
  dict set ::is_new $inst 1
  if {$kind eq "register"} {
    lappend ::new_registers $inst
  }
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1: $master has no pin $pin"
    }
    lassign [split $reference :] type value
    switch $type {
      new {$iterm connect [new_net $value]}
      port {$iterm connect [port_net $value]}
      register {$iterm connect [register_net $value]}
      const - reset - clock {lappend ::late_pins [list $iterm $type $value]}
      default {error "eco1: unknown reference $reference"}
    }
  }
  return $inst
}

set register_outputs [dict create]
proc eco_output {register name reference} {
  dict set ::register_outputs $register [new_net [lindex [split $reference :] 1]]
}

source $::env(ECO_CONE_TCL)
puts "eco1: [llength $new_cells] cells copied, [llength $new_registers] of them registers"

# READ PATH
# 0x01C read 0 in release 1.0, so each apb_rdata bit takes RESULT through one
# AND-OR gate ahead of its flop on a read of that address.
# A netlist can't give a cell and a net one name, so the nets end in _net.
eco_cell eco1_read_high sg13g2_nor4_1 {A port:apb_addr[11] B port:apb_addr[10] C port:apb_addr[9] D port:apb_addr[8] Y new:eco1_read_high_net}
eco_cell eco1_read_middle sg13g2_nor4_1 {A port:apb_addr[7] B port:apb_addr[6] C port:apb_addr[5] D port:apb_enable Y new:eco1_read_middle_net}
eco_cell eco1_read_low sg13g2_and4_1 {A port:apb_addr[4] B port:apb_addr[3] C port:apb_addr[2] D new:eco1_read_high_net X new:eco1_read_low_net}
eco_cell eco1_read_access sg13g2_nor2b_1 {A port:apb_write B_N port:apb_sel Y new:eco1_read_access_net}
eco_cell eco1_read_select sg13g2_and3_1 {A new:eco1_read_low_net B new:eco1_read_middle_net C new:eco1_read_access_net X new:eco1_read_result}

set read_bits 0
foreach bit {0 1 2 3 4 5 6 7 8 9 10 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
  set source [expr {$bit < 16 ? $bit : $bit - 5}]
  if {![dict exists $register_outputs "u_apb_regs.result_q\[$source\]"]} {
    error "eco1: the patched netlist has no u_apb_regs.result_q\[$source\]"
  }
  set flop [dict get $registers "u_apb_regs.apb_rdata\[$bit\]"]
  set d [$flop findITerm D]
  set old_net [$d getNet]
  set gate [eco_cell eco1_read_or_$bit sg13g2_a21o_1 [list A1 new:eco1_read_result X new:eco1_read_bit_$bit]]
  [$gate findITerm A2] connect [dict get $register_outputs "u_apb_regs.result_q\[$source\]"]
  [$gate findITerm B1] connect $old_net
  $d disconnect
  $d connect [new_net eco1_read_bit_$bit]
  incr read_bits
}
puts "eco1: $read_bits apb_rdata bits take RESULT"

# PLACEMENT
# Each new cell goes to the mean of the pins that it connects to, repeated
# so that cells between new cells settle, and is then legalized with every
# released cell locked.
proc neighbours_center {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} {
        continue
      }
      lassign [dict get $placed $other_inst] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc place_new {cells} {
  set placed [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst isPlaced]} {
      dict set placed $inst [center $inst]
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $cells {
      set point [neighbours_center $inst $placed]
      if {$point ne {}} {
        dict set placed $inst $point
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $placed $inst]} {
      error "eco1: [$inst getName] connects to nothing placed"
    }
    lassign [dict get $placed $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::is_new $inst] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
}

place_new $new_cells

# An AND-OR gate sits at its apb_rdata register, so that the read
# multiplexer's wire to the register keeps its length and the gate drives
# only the short stub to D.
foreach bit {0 1 2 3 4 5 6 7 8 9 10 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
  set gate [$block findInst eco1_read_or_$bit]
  $gate setLocation {*}[[dict get $registers "u_apb_regs.apb_rdata\[$bit\]"] getLocation]
}
legalize

# NEAREST NET WITH ROOM
# Every net stays within the kit's fanout of 8, so a new load joins the
# nearest released net of the same signal that has a free place.
proc nearest_with_room {point candidates {count 1}} {
  set best "NULL"
  set best_distance 0
  foreach net $candidates {
    if {[sinks $net] + $count > 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set reach [distance $point [center [$iterm getInst]]]
      if {$best eq "NULL" || $reach < $best_distance} {
        set best $net
        set best_distance $reach
      }
    }
  }
  return $best
}

# RESETS, SCAN ENABLE AND CONSTANTS
proc pin_nets {pin registers} {
  set nets [dict create]
  foreach inst $registers {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

# Every net of one signal's buffer tree, from any net of it
proc buffer_tree {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set nets [list $net]
  set tree {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $tree
}

# By name, since the order of the candidates breaks ties and object handles
# can differ between sessions.
set scan_enable_nets [dict create]
foreach inst [dict values $registers] {
  if {![dict exists $is_new $inst] && [$inst findITerm SCE] ne "NULL"} {
    set net [[$inst findITerm SCE] getNet]
    dict set scan_enable_nets [$net getName] $net
  }
}
set scan_enable_nets [lmap name [lsort [dict keys $scan_enable_nets]] {dict get $scan_enable_nets $name}]

set ties 0
foreach entry $late_pins {
  lassign $entry iterm type value
  set inst [$iterm getInst]
  switch $type {
    reset {
      set net [nearest_with_room [center $inst] [buffer_tree [[[dict get $registers $value] findITerm RESET_B] getNet]]]
      if {$net eq "NULL"} {
        error "eco1: no reset net beside [$inst getName] has room"
      }
      $iterm connect $net
    }
    const {
      set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] eco1_tie_[incr ties]]
      set net [odb::dbNet_create $block eco1_tie_net_$ties]
      [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
      $iterm connect $net
      lassign [center $inst] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend new_cells $tie
      dict set is_new $tie 1
    }
  }
}
foreach inst $new_registers {
  set net [nearest_with_room [center $inst] $scan_enable_nets]
  if {$net eq "NULL"} {
    error "eco1: no scan enable net beside [$inst getName] has room"
  }
  [$inst findITerm SCE] connect $net
}
puts "eco1: $ties constant pins tied"

# CLOCK LEAVES
# Each clock's new registers are taken from the west in groups of at most 8
# within 150 um of the group's first register, and each group gets a leaf
# buffer of its own, driven from the net above the nearest ungated leaf of the same clock
# that has room. A register far from the others gets a leaf to itself
# rather than a long clock wire, which cost hold margin on its scan input.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] 1]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {"" 0}
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return [list "" 0]
    }
    set net [[$driver findITerm A] getNet]
  }
  list "" 0
}

# A leaf is a clock buffer that drives registers.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match {clkbuf_*} [$inst getName]] || ![drives_registers [[$inst findITerm X] getNet]]} {
    continue
  }
  set parent [[$inst findITerm A] getNet]
  lassign [clock_root $parent] root ungated
  if {$ungated} {
    dict lappend leaves $root [list $inst $parent]
  }
}

set leaf_count 0
foreach clock {clk_core pclk} {
  set members {}
  foreach entry $late_pins {
    lassign $entry iterm type value
    if {$type eq "clock" && $value eq $clock} {
      lassign [center [$iterm getInst]] x y
      lappend members [list $iterm $x $y]
    }
  }
  set remaining [lsort -integer -index 1 $members]
  set parts {}
  while {[llength $remaining] > 0} {
    set seed [lrange [lindex $remaining 0] 1 2]
    set ranked {}
    foreach member $remaining {
      lappend ranked [list [distance $seed [lrange $member 1 2]] $member]
    }
    set part {}
    set rest {}
    foreach entry [lsort -integer -index 0 $ranked] {
      if {[llength $part] < 8 && [lindex $entry 0] <= 150 * $dbu} {
        lappend part [lindex $entry 1]
      } else {
        lappend rest [lindex $entry 1]
      }
    }
    lappend parts $part
    set remaining [lsort -integer -index 1 $rest]
  }
  foreach part $parts {
    set x 0
    set y 0
    foreach member $part {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set point [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]

    set best {}
    set best_distance 0
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf leaf_inst parent
      if {[sinks $parent] >= 8} {
        continue
      }
      set reach [distance $point [center $leaf_inst]]
      if {$best eq {} || $reach < $best_distance} {
        set best $leaf
        set best_distance $reach
      }
    }
    if {$best eq {}} {
      error "eco1: no ungated $clock leaf has room above it"
    }
    lassign $best sibling parent
    set index [incr leaf_count]
    set buffer [odb::dbInst_create $block [$sibling getMaster] eco1_clock_leaf_$index]
    set net [odb::dbNet_create $block eco1_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    foreach member $part {
      [lindex $member 0] connect $net
    }
    $buffer setLocation [expr {[lindex $point 0] - [[$buffer getMaster] getWidth] / 2}] [lindex $point 1]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set is_new $buffer 1
    puts "eco1: eco1_clock_leaf_$index drives [llength $part] $clock registers from [$parent getName] beside [$sibling getName], [expr {$best_distance / $dbu}] um away"
  }
}
legalize

# SCAN CHAINS
# The top's own chains are traced from their ports, and each new register
# goes in on the shortest chain of its clock, between the two neighbours
# nearest to it.
# The clock port behind a register, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          if {[[$iterm getInst] findITerm $pin] ne "NULL"} {
            set next [[[$iterm getInst] findITerm $pin] getNet]
            break
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq "SCD"} {
      lappend found $iterm
    } elseif {$mterm eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [concat $found [scan_loads [[$inst findITerm X] getNet]]]
    }
  }
  return $found
}

set chain_of [dict create]
set chain_clock [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\\?\[([0-9]+)\\?\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "eco1: scan chain $chain forks"
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      break
    }
    dict set chain_of $inst $chain
    if {$length == 0} {
      dict set chain_clock $chain [clock_port [[$inst findITerm CLK] getNet]]
    }
    set net [[$inst findITerm Q] getNet]
    incr length
  }
  if {$length > 0} {
    dict set chain_length $chain $length
  }
}
foreach inst $new_registers {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set fewest ""
  foreach chain [dict keys $chain_clock] {
    if {[dict get $chain_clock $chain] eq $clock && ($fewest eq "" || [dict get $chain_length $chain] < $fewest)} {
      set fewest [dict get $chain_length $chain]
    }
  }
  if {$fewest eq ""} {
    error "eco1: no scan chain of $clock for [$inst getName]"
  }
  set best "NULL"
  set best_distance 0
  foreach {member chain} $chain_of {
    if {[dict get $chain_clock $chain] ne $clock || [dict get $chain_length $chain] != $fewest} {
      continue
    }
    set source "NULL"
    foreach iterm [[[$member findITerm SCD] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL"} {
      continue
    }
    set reach [expr {[distance [center $inst] [center $member]] + [distance [center $inst] [center $source]]}]
    if {$best eq "NULL" || $reach < $best_distance} {
      set best $member
      set best_distance $reach
    }
  }
  set chain [dict get $chain_of $best]
  set scan_in [[$best findITerm SCD] getNet]
  [$best findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_in
  [$best findITerm SCD] connect [[$inst findITerm Q] getNet]
  dict set chain_of $inst $chain
  dict incr chain_length $chain
}
puts "eco1: chain lengths with the new registers: $chain_length"

# SCAN HOLD
# A new register that takes its scan input from a released one gets a delay
# cell ahead of SCD. Its leaf can come later than the released register's
# own, and an ECO database without these cells missed hold by 0.045 ns at the
# fast corner from survive[532], on a gated leaf, to result_cycles[14],
# which repair here did not see on placement estimates. Shift runs at 40 ns,
# so the delay costs nothing there.
set delays 0
foreach inst $new_registers {
  set scd [$inst findITerm SCD]
  set source "NULL"
  foreach iterm [[$scd getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq "NULL" || [dict exists $is_new $source]} {
    continue
  }
  set index [incr delays]
  set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] eco1_scan_delay_$index]
  set delay_net [odb::dbNet_create $block eco1_scan_delay_net_$index]
  [$delay findITerm A] connect [$scd getNet]
  $scd disconnect
  $scd connect $delay_net
  [$delay findITerm X] connect $delay_net
  lassign [center $inst] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  lappend new_cells $delay
  dict set is_new $delay 1
  dict set new_nets eco1_scan_delay_net_$index $delay_net
}
puts "eco1: $delays scan inputs take a delay cell"

# RELEASED NETS OVER THE FANOUT LIMIT
# The new loads of a released net that they would take over 8 sinks move to
# the nearest net of the same buffer tree with room, through a buffer of
# their own where they don't fit.
set taps 0
set released_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
      dict set released_nets [$net getName] $net
    }
  }
}
foreach net [dict values $released_nets] {
  if {[sinks $net] <= 8 || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $is_new [$iterm getInst]]} {
      lappend loads $iterm
      lassign [center [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
    }
  }
  set point [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  set tree [buffer_tree $net]
  set target [nearest_with_room $point $tree [llength $loads]]
  if {$target ne "NULL"} {
    foreach iterm $loads {
      $iterm connect $target
    }
    puts "eco1: [llength $loads] new loads of [$net getName] go to [$target getName]"
    continue
  }
  set target [nearest_with_room $point $tree 1]
  if {$target eq "NULL"} {
    error "eco1: no net of the tree of [$net getName] has room for a buffer"
  }
  set index [incr taps]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco1_tap_$index]
  set tap_net [odb::dbNet_create $block eco1_tap_net_$index]
  foreach iterm $loads {
    $iterm connect $tap_net
  }
  [$buffer findITerm A] connect $target
  [$buffer findITerm X] connect $tap_net
  $buffer setLocation [lindex $point 0] [lindex $point 1]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set is_new $buffer 1
  dict set new_nets eco1_tap_net_$index $tap_net
  puts "eco1: eco1_tap_$index takes [llength $loads] new loads of [$net getName] from [$target getName]"
}
legalize

# REPAIR
# The released cells and nets are left as they are, so repair works on the
# new nets alone.
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
# Released loads of new nets (the apb_rdata registers, and the registers
# after a new one on its chain) can take a buffer ahead of them.
foreach net [dict values $new_nets] {
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}
proc eco_parasitics {} {
  estimate_parasitics -placement
  read_released_spef
}
eco_parasitics
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05 -skip_gate_cloning
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -skip_gate_cloning
unset_case_analysis [get_ports {scan_en test_mode}]

set repair_count 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $is_new $inst]} {
    $inst rename eco1_repair_[incr repair_count]
    lappend new_cells $inst
    dict set is_new $inst 1
  }
}
puts "eco1: $repair_count cells added by repair"
legalize
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# REROUTE
# Every net on a new cell, and every released net that gained or lost a pin,
# loses its wires and is routed again.
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach entry $late_pins {
  set net [[lindex $entry 0] getNet]
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "eco1: released cell $name changed"
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [dict size $touched] nets lose their wires and are routed again"

proc unrouted_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unrouted_before [unrouted_nets]

# PIN ACCESS
# A new cell whose pin lies under a released wire moves to the nearest free
# place in its rows from which every pin can be reached (access.tcl): first
# within 40 sites and 3 rows, then, with the access points found again,
# within 120 sites and 8 rows.
access_read_points $new_cells
lassign [access_place $new_cells] checked moved left
puts "eco1: pin access: $checked new cells checked, $moved moved within 40 sites and 3 rows"
access_read_points $new_cells
set still {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  if {[llength [access_blocked [access_pins $inst] [[$inst getMaster] getHeight] $x $y 0]]} {
    lappend still $inst
  }
}
set ::access_sites 120
set ::access_rows 8
lassign [access_place $still] checked moved left
puts "eco1: pin access: $moved of $checked moved within 120 sites and 8 rows; still blocked: [join $left { }]"
set ::access_sites 40
set ::access_rows 3
# The placer's grid still holds the cells where they were, so the filler
# step would place fill over the moved ones: legalize again, and count the
# new cells that legalization moves.
set placed [dict create]
foreach inst $new_cells {
  dict set placed $inst [$inst getLocation]
}
legalize
set shifted 0
foreach inst $new_cells {
  if {[$inst getLocation] ne [dict get $placed $inst]} {
    incr shifted
  }
}
puts "eco1: pin access: legalization moved $shifted new cells"
# The released wires over the pins that are still blocked stay movable
# for the router (route.tcl).
access_init $new_cells
set movable [access_blocking_nets $new_cells]
puts "eco1: pin access: [llength $movable] released nets lie over blocked pins: [join $movable { }]"

# The released wires before routing, to tell which ones routing changes
set kept [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set kept [$net getName] [list $net [wire_shapes $net]]
  }
}
global_route -end_incremental
# A guard against a global route that takes the wires off many released
# nets, as pin_access inside an incremental round did in a trial (288 nets)
set lost [expr {[unrouted_nets] - $unrouted_before}]
puts "eco1: $lost released nets lost their wires in the global route"
if {$lost > 20} {
  error "eco1: the global route took the wires off $lost released nets"
}

# ROUTING
# route.tcl routes the new nets and lists the released wires that changed.
source [file join [file dirname [info script]] route.tcl]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set added_names {}
foreach inst $new_cells {
  lappend added_names [$inst getName]
}
set report [open $::env(REPORTS_DIR)/eco1_cells.txt w]
puts $report [join [lsort $added_names] \n]
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
