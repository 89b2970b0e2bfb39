source $::env(TOP_ROOT)/flow/common/scan.tcl

# CHAINS
# The first scan ports belong to the top's own flops, clk_core chains then
# pclk chains, with counts from tse_pkg. The slices' chains go straight to
# the ports that follow and need nothing here.
set package [open $::env(TOP_ROOT)/rtl/tse_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {CORE_CHAINS\s*=\s*(\d+)} $package_text -> core_chains] ||
    ![regexp {APB_CHAINS\s*=\s*(\d+)} $package_text -> apb_chains]} {
  error "stitch: no chain counts in tse_pkg"
}

proc stitch_port_center {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "stitch: port $name is not placed"
}

# One pass along a half band, in columns away from the edge or back to it,
# each column taken in the other sense from the last.
proc stitch_columns {flops edge_x direction column} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {abs([lindex $flop 1] - $edge_x) / $column}] $flop
  }
  set order {}
  set turn 0
  foreach key [lsort -integer -$direction [dict keys $columns]] {
    set sense [expr {$turn % 2 ? "decreasing" : "increasing"}]
    foreach flop [lsort -integer -$sense -index 2 [dict get $columns $key]] {
      lappend order [lindex $flop 0]
    }
    incr turn
  }
  return $order
}

# BANDS
# Each clock's flops are shared between the west and east chains by x, and
# on each side cut into horizontal bands of equal count, one a chain, in the
# order of the chains' ports up the edge. A chain runs out along the upper
# half of its band and back along the lower half, so both ends lie at the
# edge beside its ports.
proc stitch_bands {clock_port chains_first chains report {sync_first {(^|\.)u_[a-z0-9_]*sync\.}}} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]

  set sides {west {} east {}}
  for {set chain $chains_first} {$chain < $chains_first + $chains} {incr chain} {
    lassign [stitch_port_center $block "scan_in\[$chain\]"] x y
    dict lappend sides [expr {$x < $middle_x ? "west" : "east"}] [list $chain $y]
  }

  set flops [scan_clock_flops $block $clock_port]
  set total [llength $flops]
  if {$total < 2 * $chains} {
    error "stitch: $total flops on $clock_port for $chains chains"
  }
  set flops [lsort -integer -index 1 $flops]
  set west_count [expr {$total * [llength [dict get $sides west]] / $chains}]
  set side_flops [list west [lrange $flops 0 [expr {$west_count - 1}]] east [lrange $flops $west_count end]]

  set column [expr {round(20 * $dbu)}]
  set orders {}
  foreach side {west east} edge_x [list [$die xMin] [$die xMax]] {
    set side_chains [lsort -real -index 1 [dict get $sides $side]]
    set count [llength $side_chains]
    if {$count == 0} {
      continue
    }
    set members [lsort -integer -index 2 [dict get $side_flops $side]]
    set size [llength $members]
    set first 0
    for {set band 0} {$band < $count} {incr band} {
      set last [expr {($band + 1) * $size / $count - 1}]
      set stripe [lrange $members $first $last]
      set first [expr {$last + 1}]

      set half [expr {[llength $stripe] / 2}]
      set order [concat \
        [stitch_columns [lrange $stripe $half end] $edge_x increasing $column] \
        [stitch_columns [lrange $stripe 0 [expr {$half - 1}]] $edge_x decreasing $column]]

      dict set orders [lindex $side_chains $band 0] [scan_clear_end $order $sync_first]
    }
  }

  # wiring
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
  set core [$block getCoreArea]
  set row [expr {round(3.78 * $dbu)}]
  set lengths {}
  set out [open $report w]
  foreach chain [lsort -integer [dict keys $orders]] {
    set order [dict get $orders $chain]
    set source [scan_input_net $block "scan_in\[$chain\]"]
    set index 0
    foreach inst $order {
      [$inst findITerm SCD] connect $source
      set source [scan_output_net $block $inst $chain $index]
      incr index
    }
    scan_drive_port $block "scan_out\[$chain\]" $source

    # These ports were unconnected when the flow buffered the ports. The
    # buffer is made in the database, since the resizer's insert_buffer
    # stops on the placer's parasitics here (EST-0104).
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {[scan_input_net $block "scan_in\[$chain\]"] eq $port_net} {
      set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
      set chain_net [odb::dbNet_create $block scan_in_net_$chain]
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $chain_net
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm X] connect $chain_net
      lassign [stitch_port_center $block "scan_in\[$chain\]"] x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
      $buffer setLocation $x [expr {$y / $row * $row}]
      $buffer setPlacementStatus PLACED
    }
    lappend lengths [llength $order]
    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach inst $order {
      puts $out "  [$inst getName]"
    }
  }
  close $out
  if {[llength $lengths] != $chains} {
    error "stitch: $clock_port has [llength $lengths] chains, not $chains"
  }
  puts "stitch: $clock_port chains of $lengths flops"
}

set first 0
foreach clock {clk_core pclk} chains [list $core_chains $apb_chains] {
  stitch_bands $clock $first $chains $::env(REPORTS_DIR)/scan_chains_$clock.txt
  incr first $chains
}
