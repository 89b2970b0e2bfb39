# SESSION
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set report_path $::env(CLOCK_REPORT)
set failures {}

foreach lib $::env(CLOCK_LIBS) {
  if {![file exists $lib]} {
    puts "clock-tree: missing Liberty $lib"
    exit 1
  }
  read_liberty $lib
}
if {![file exists $::env(CLOCK_ODB)]} {
  puts "clock-tree: missing database $::env(CLOCK_ODB)"
  exit 1
}
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "clock-tree: missing SPEF $spef"
    exit 1
  }
  read_spef $spef
  set parasitics "SPEF [file normalize $spef]"
  source [file join [file dirname [info script]] annotation.tcl]
  if {[catch {unannotated_drivers} found]} {
    lappend failures $found
  } else {
    foreach {kind names} $found {
      if {$kind ne "unloaded" && [llength $names] > 0} {
        lappend failures "[llength $names] $kind drivers in $spef (first [lindex $names 0])"
      }
    }
    append parasitics ", [llength [dict get $found unloaded]] unloaded drivers without wires"
  }
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# CLOCK ARRIVALS
# The active edge of a sink, taken from its clock-to-output arcs. A sink
# whose output is itself a clock (a gate) is not a leaf of the tree.
proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "Reg Clk to Q"} continue
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    break
  }
  $edges finish
  return $active
}

# Late clock arrival at a pin for each clock, in ns from the clock edge.
# Only paths tagged as propagated clock are read, so data arrivals at a macro
# pin never count.
proc clock_arrivals {pin {edge ""}} {
  set vertex [lindex [$pin vertices] 0]
  if {$edge eq ""} {
    set edge [active_edge $vertex]
  }
  set found {}
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

# CLOCK PORTS
# Whatever lies ahead of the root buffer (the SDC's driving cell, the port's
# wire) delays every sink alike. It is shown on its own line, as the arrival
# at the first loads of the port's net.
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set loads {}
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      dict for {seen latency} [clock_arrivals $pin rise] {
        if {$seen eq $name} {
          lappend loads $latency
        }
      }
    }
    dict lappend clock_ports $name [get_full_name $source]
  }
  if {[llength $loads] == 0} {
    lappend failures "clock $name has no propagated arrival next to its source"
    continue
  }
  dict set port_driver $name [tcl::mathfunc::min {*}$loads]
}

# SINKS
# Macros are told apart by their LEF class. The slice is the only block
# macro that is not a memory.
set macro_pins {}
set slice_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[dict size [clock_arrivals $pin]] == 0} continue
    if {[$master getName] eq "tse_slice"} {
      lappend slice_pins $pin
    } else {
      lappend macro_pins $pin
    }
  }
}

set flop_pins {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  if {[dict size [clock_arrivals $pin]] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend flop_pins $pin
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] flop clock pins have no clock arrival (first [lindex $unclocked 0])"
}

# LEAF REACH
# Manhattan distance from each flop to the cell that drives its clock pin,
# centre to centre, against the aim of 150 um.
set reach_aim 150.0
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set reach {}
foreach pin $flop_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [get_name [$pin port]]] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set sink_box [$inst getBBox]
  set driver_box [$driver getBBox]
  set distance [expr {(abs(([$sink_box xMin] + [$sink_box xMax]) - ([$driver_box xMin] + [$driver_box xMax])) \
    + abs(([$sink_box yMin] + [$sink_box yMax]) - ([$driver_box yMin] + [$driver_box yMax]))) / 2.0 / $dbu}]
  foreach clock [dict keys [clock_arrivals $pin]] {
    if {![dict exists $reach $clock]} {
      dict set reach $clock [list 0 0.0]
    }
    lassign [dict get $reach $clock] over farthest
    if {$distance > $reach_aim} {
      incr over
    }
    dict set reach $clock [list $over [expr {max($farthest, $distance)}]]
  }
}

# FIGURES
# {clock {count min mean max}} over a group of sinks
proc spread {pins} {
  set times {}
  foreach pin $pins {
    dict for {clock latency} [clock_arrivals $pin] {
      dict lappend times $clock $latency
    }
  }
  set found {}
  dict for {clock values} $times {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set found $clock [list [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  return $found
}

set groups [list flops $flop_pins srams $macro_pins]
if {$level eq "top"} {
  lappend groups slices $slice_pins
}
set rows {}
foreach {group pins} $groups {
  if {[llength $pins] == 0} {
    lappend failures "no $group clock pins with a clock arrival"
    continue
  }
  dict for {clock figures} [spread $pins] {
    lappend rows [list $clock $group {*}$figures]
  }
}

# SLICE FLOPS SEEN FROM THE TOP
# The slice's own run gives its insertion from clk_core to its flops. Added
# to each slice pin's arrival, it places the slice's flops on the top's tree.
if {$level eq "top"} {
  set slice_report $::env(CLOCK_SLICE_REPORT)
  set slice_clock {}
  set slice_insertion {}
  if {[file exists $slice_report]} {
    set handle [open $slice_report]
    foreach line [split [read $handle] "\n"] {
      if {[lindex $line 0] eq "driver"} {
        dict set slice_clock [lindex $line end] [lindex $line 1]
      } elseif {[lindex $line 0] eq "insertion" && [lindex $line 2] eq "flops"} {
        dict set slice_insertion [lindex $line 1] [lrange $line 4 6]
      }
    }
    close $handle
  }
  set through {}
  foreach pin $slice_pins {
    set port [get_name [$pin port]]
    if {![dict exists $slice_clock $port]
        || ![dict exists $slice_insertion [dict get $slice_clock $port]]} {
      lappend failures "no slice insertion behind pin $port in $slice_report"
      continue
    }
    lassign [dict get $slice_insertion [dict get $slice_clock $port]] inner_min inner_mean inner_max
    dict for {clock outer} [clock_arrivals $pin] {
      dict lappend through $clock [list [expr {$outer + $inner_min}] \
        [expr {$outer + $inner_mean}] [expr {$outer + $inner_max}]]
    }
  }
  dict for {clock ranges} $through {
    set low {}
    set middle 0.0
    set high {}
    foreach range $ranges {
      lassign $range a b c
      lappend low $a
      set middle [expr {$middle + $b}]
      lappend high $c
    }
    lappend rows [list $clock slice_flops [llength $ranges] [tcl::mathfunc::min {*}$low] \
      [expr {$middle / [llength $ranges]}] [tcl::mathfunc::max {*}$high]]
  }
}

# REPORT
set handle [open $report_path w]
set lines {}
lappend lines "clock tree of $level at the $corner corner"
lappend lines "database [file normalize $::env(CLOCK_ODB)]"
lappend lines "parasitics $parasitics"
lappend lines "late arrivals at the active edge in ns, counted from the clock port"
if {$level eq "top"} {
  lappend lines "slice_flops: the slice's own insertion to its flops added at each slice clock pin (pins counts the slices)"
}
if {[info exists port_driver]} {
  dict for {clock delay} $port_driver {
    lappend lines [format "driver    %-8s %-12s %6s %8.3f   at the loads of %s" \
      $clock port "" $delay [dict get $clock_ports $clock]]
  }
}
lappend lines ""
lappend lines [format "%-9s %-8s %-12s %6s %8s %8s %8s %8s" "" clock group pins min mean max skew]
foreach row [lsort -index 1 [lsort -index 0 $rows]] {
  lassign $row clock group count low middle high
  lappend lines [format "insertion %-8s %-12s %6d %8.3f %8.3f %8.3f %8.3f" \
    $clock $group $count $low $middle $high [expr {$high - $low}]]
}

# Top flops against the slices' flops, where both exist
foreach row $rows {
  lassign $row clock group count low middle high
  dict set by_group $clock $group [list $low $high]
}
if {[info exists by_group]} {
  dict for {clock groups_seen} $by_group {
    if {[dict exists $groups_seen flops] && [dict exists $groups_seen slice_flops]} {
      lassign [dict get $groups_seen flops] top_low top_high
      lassign [dict get $groups_seen slice_flops] slice_low slice_high
      set low [expr {min($top_low, $slice_low)}]
      set high [expr {max($top_high, $slice_high)}]
      lappend lines [format "combined  %-8s %-12s %6s %8.3f %8s %8.3f %8.3f" \
        $clock all_flops "" $low "" $high [expr {$high - $low}]]
    }
  }
}
lappend lines ""
dict for {clock figures} $reach {
  lassign $figures over farthest
  lappend lines [format "reach     %-8s %6d flops over %.0f um from their clock driver, farthest %.0f um" \
    $clock $over $reach_aim $farthest]
}
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "clock-tree $level $corner: FAIL" : "clock-tree $level $corner: PASS"}]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
exit [expr {[llength $failures] > 0}]
