# COLUMNS
# pdngen has laid the grid by now. The columns are those that the grid
# definitions collected from the slices.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set columns $::pdn_columns

proc supply_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SUPPLY BARS
# Two TopMetal1 bars run along the north and south margins, VDD outside in
# the north and VSS outside in the south. Every column runs from bar to bar.
# A column of the outer rail stops short of the inner bar and passes under
# it on Metal5, landing on TopVia1 arrays each side. The underpass and its
# two landings are widened to underpass_width about the column: at the
# 2.20 um of the slice columns each landing held a single file of eight
# cuts, and at 1.25 times the peak-search power the end cut beside the
# south VSS tap carried 1.21 mA, 86.4 % of TopVia1's DC limit, and the
# Metal5 underpass 67.6 % of its own (runs/11-grid-margin.txt). The columns
# stand 37.8 um apart, so the widened pieces keep 14 um from the next one.
set clearance 1.0
set underpass_width 9.0
set landing 8.0
set gap 2.5
set bar_width 14.0
set outer_gap 2.0
set needed [expr {$clearance + 2 * $landing + 2 * $gap + 2 * $bar_width + $outer_gap + 1.0}]
if {[supply_um [expr {[$core yMin] - [$die yMin]}]] < $needed} {
  error "supply: the bar margin must be at least $needed um"
}

set metal5 [$tech findLayer Metal5]
set topmetal1 [$tech findLayer TopMetal1]
set topvia1 [$tech findVia TopVia1EWNS]
set bar_west [lindex $columns 0 1]
set bar_east [lindex $columns 0 2]
foreach column $columns {
  set bar_west [expr {min($bar_west, [lindex $column 1])}]
  set bar_east [expr {max($bar_east, [lindex $column 2])}]
}
set bar_west [expr {$bar_west - round(5 * $dbu)}]
set bar_east [expr {$bar_east + round(5 * $dbu)}]

set wires [dict create]
foreach net {VDD VSS} {
  dict set wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}

proc supply_box {wire layer x0 y0 x1 y1} {
  odb::dbSBox_create $wire $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
}

# TopVia1 cuts 0.84 um apart, inside the TopMetal1 enclosure of 0.75 um.
proc supply_vias {wire via west east y0 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round(0.84 * $dbu)}]
  set inset [expr {round(0.75 * $dbu)}]
  set bottom [expr {min($y0, $y1) + $inset}]
  set top [expr {max($y0, $y1) - $inset}]
  set columns [expr {max(1, ($east - $west - 2 * $inset) / $pitch + 1)}]
  set first [expr {($west + $east - ($columns - 1) * $pitch) / 2}]
  set count 0
  for {set y $bottom} {$y <= $top} {incr y $pitch} {
    for {set column 0} {$column < $columns} {incr column} {
      odb::dbSBox_create $wire $via [expr {$first + $column * $pitch}] $y STRIPE
      incr count
    }
  }
  return $count
}

set vias 0
set north_edge [$core yMax]
set south_edge [$core yMin]
foreach side {north south} sign {1 -1} edge [list $north_edge $south_edge] outer {VDD VSS} inner {VSS VDD} {
  set offset [expr {round($clearance * $dbu)}]
  set underpass_near [expr {$edge + $sign * $offset}]
  set offset [expr {$offset + round($landing * $dbu)}]
  set strap_stop [expr {$edge + $sign * $offset}]
  set offset [expr {$offset + round($gap * $dbu)}]
  set inner_near [expr {$edge + $sign * $offset}]
  set offset [expr {$offset + round($bar_width * $dbu)}]
  set inner_far [expr {$edge + $sign * $offset}]
  set offset [expr {$offset + round($gap * $dbu)}]
  set strap_resume [expr {$edge + $sign * $offset}]
  set offset [expr {$offset + round($landing * $dbu)}]
  set underpass_far [expr {$edge + $sign * $offset}]
  set offset [expr {$offset + round($outer_gap * $dbu)}]
  set outer_near [expr {$edge + $sign * $offset}]
  set offset [expr {$offset + round($bar_width * $dbu)}]
  set outer_far [expr {$edge + $sign * $offset}]
  dict set bars $side $outer [list $outer_near $outer_far]
  dict set bars $side $inner [list $inner_near $inner_far]

  set inner_wire [dict get $wires $inner]
  set outer_wire [dict get $wires $outer]
  supply_box $inner_wire $topmetal1 $bar_west $inner_near $bar_east $inner_far
  supply_box $outer_wire $topmetal1 $bar_west $outer_near $bar_east $outer_far

  foreach column $columns {
    lassign $column net west east
    if {$net eq $inner} {
      supply_box $inner_wire $topmetal1 $west $edge $east $inner_far
      continue
    }
    set half [expr {max(($east - $west) / 2, round($underpass_width * $dbu / 2))}]
    set wide_west [expr {($west + $east) / 2 - $half}]
    set wide_east [expr {($west + $east) / 2 + $half}]
    supply_box $outer_wire $topmetal1 $west $edge $east $strap_stop
    supply_box $outer_wire $topmetal1 $wide_west $underpass_near $wide_east $strap_stop
    supply_box $outer_wire $metal5 $wide_west $underpass_near $wide_east $underpass_far
    supply_box $outer_wire $topmetal1 $west $strap_resume $east $outer_far
    supply_box $outer_wire $topmetal1 $wide_west $strap_resume $wide_east $underpass_far
    incr vias [supply_vias $outer_wire $topvia1 $wide_west $wide_east $underpass_near $strap_stop]
    incr vias [supply_vias $outer_wire $topvia1 $wide_west $wide_east $strap_resume $underpass_far]
  }
}

# Over the slices and the spine each column is laid whole, on the slice pins
# and on the stripes that pdngen left in the spine.
foreach column $columns {
  lassign $column net west east
  supply_box [dict get $wires $net] $topmetal1 $west $south_edge $east $north_edge
}

# TAPS
# The chip's TopMetal2 rails land on the bars: three taps a rail on the
# north bars and two on the south bars, each 40 um long.
set tap_length [expr {round(40 * $dbu)}]
foreach net {VDD VSS} type {POWER GROUND} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach side {north north north south south} share {1 3 5 1 3} parts {6 6 6 4 4} {
    lassign [dict get $bars $side $net] near far
    set middle [expr {[$die xMin] + [$die dx] * $share / $parts}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $topmetal1 [expr {$middle - $tap_length / 2}] [expr {min($near, $far)}] \
      [expr {$middle + $tap_length / 2}] [expr {max($near, $far)}]
    $pin setPlacementStatus FIRM
  }
}
puts "supply: [llength $columns] TopMetal1 columns, $vias TopVia1 cuts under the bars"
