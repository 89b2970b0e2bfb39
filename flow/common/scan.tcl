# HELPERS
proc scan_is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_buffer {inst} {
  string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

# Walk back from a clock pin through buffers, inverters and clock gates to the port.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops behind one clock port, as {instance x y}
proc scan_clock_flops {block clock_port} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    if {[scan_clock_root [$inst findITerm CLK]] ne $clock_port} {
      continue
    }
    lassign [scan_center $inst] x y
    lappend flops [list $inst $x $y]
  }
  return $flops
}

# A synchronizer's first stage never drives the scan output. Synthesis
# renames the stages, so no flop of a synchronizer ends a chain.
proc scan_clear_end {order sync_first} {
  set end [expr {[llength $order] - 1}]
  for {set index $end} {$index > 0} {incr index -1} {
    if {![regexp $sync_first [string map {\\ {}} [[lindex $order $index] getName]]]} {
      break
    }
  }
  if {$index != $end} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  return $order
}

# SWAP
# scan_replace crashes on IHP once the power grid exists, so this runs in the
# floorplan step. Every scan flop's SCE is tied to the enable port here and
# SCD stays open until the chains are stitched.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  scan_replace

  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    set sce [$inst findITerm SCE]
    if {[$sce getNet] eq "NULL"} {
      $sce connect $enable_net
      incr count
    }
  }
  puts "scan_swap: $count scan flops enabled by $enable_port"
}

# STITCH
# Flops of one clock are cut into vertical stripes of equal count, one chain
# each, west to east. A chain climbs the west half of its stripe and comes
# back down the east half, so both ends lie near the south edge where the
# ports are.
proc scan_stitch {clock_port scan_ins scan_outs {report ""} {sync_first {(^|\.)u_[a-z0-9_]*sync\.}}} {
  set block [ord::get_db_block]
  set chains [llength $scan_ins]
  if {$chains != [llength $scan_outs] || $chains == 0} {
    error "scan_stitch: [llength $scan_ins] scan inputs against [llength $scan_outs] outputs"
  }

  set flops [scan_clock_flops $block $clock_port]
  set total [llength $flops]
  if {$total < $chains} {
    error "scan_stitch: $total flops on $clock_port for $chains chains"
  }

  # stripes
  set flops [lsort -integer -index 1 $flops]
  set band [expr {round(4 * [[$block getTech] getDbUnitsPerMicron] * 3.78)}]
  set first 0
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set first [expr {$last + 1}]

    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    set order {}
    foreach side [list $west $east] direction {increasing decreasing} {
      set rows {}
      foreach flop $side {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
      }
      set turn 0
      foreach row [lsort -integer -$direction [dict keys $rows]] {
        set sense [expr {$turn % 2 ? "decreasing" : "increasing"}]
        foreach flop [lsort -integer -$sense -index 1 [dict get $rows $row]] {
          lappend order [lindex $flop 0]
        }
        incr turn
      }
    }

    lappend orders [scan_clear_end $order $sync_first]
  }

  # wiring
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set source [scan_input_net $block [lindex $scan_ins $chain]]
    set index 0
    foreach inst $order {
      [$inst findITerm SCD] connect $source
      set source [scan_output_net $block $inst $chain $index]
      incr index
    }
    scan_drive_port $block [lindex $scan_outs $chain] $source
    lappend lengths [llength $order]
  }
  puts "scan_stitch: $clock_port chains of $lengths flops"

  if {$report ne ""} {
    set out [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
      puts $out "chain $chain [lindex $scan_ins $chain] [lindex $scan_outs $chain] [llength [lindex $orders $chain]]"
      foreach inst [lindex $orders $chain] {
        puts $out "  [$inst getName]"
      }
    }
    close $out
  }
  return $lengths
}

# The net that feeds a chain, past any port buffer.
proc scan_input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_is_buffer $inst] && [llength [$net getITerms]] == 1} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc scan_output_net {block inst chain index} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_${chain}_q${index}"]
    $q connect $net
  }
  return $net
}

# The RTL ties each scan output low. Walk back from the port through any
# port buffers to the tie cell, hand the last load over to the chain and
# remove the tie once it drives nothing.
proc scan_drive_port {block port net} {
  set bterm [$block findBTerm $port]
  set load $bterm
  set tied [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [scan_net_driver $tied]
    if {$driver eq "NULL"} {
      error "scan_stitch: $port has no driver to replace"
    }
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} {
      break
    }
    set load [$inst findITerm A]
    set tied [$load getNet]
  }
  if {![string match {*tielo*} [[$inst getMaster] getName]]} {
    error "scan_stitch: $port is driven by [$inst getName], not a tie cell"
  }

  $load disconnect
  $load connect $net
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tied
  }
}
