# MACRO LOOKUP
# Each SRAM sits as u_macro inside its wrapper, so match the wrapper name
# against the parent part of the flattened or hierarchical instance name.
proc slice_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "slice_macro: [llength $found] macros under $wrapper"
  }
  return [lindex $found 0]
}

# ROWS A AND B
# Row A (bitmaps) lies on the north edge unflipped, pins facing south. Row B
# (timestamps, pointers) lies on the south edge mirrored about x, pins facing
# north, so both rows face one logic band. Both start at the west edge, and
# the second SRAM of a row keeps a small gap from the first.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set gap [expr {round($::env(SLICE_SRAM_GAP) * $dbu)}]

foreach {row orient names} {A R0 {u_bm_lo u_bm_hi} B MX {u_ts u_ptr}} {
  set x [$core xMin]
  foreach name $names {
    set inst [slice_macro $name]
    set master [$inst getMaster]
    if {$row eq "A"} {
      set y [expr {[$core yMax] - [$master getHeight]}]
    } else {
      set y [$core yMin]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "macro $name [$inst getName] $orient at [expr {$x / $dbu}] [expr {$y / $dbu}]"
    set x [expr {$x + [$master getWidth] + $gap}]
  }
}
