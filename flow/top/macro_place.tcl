# SLICES
# The four copies go in two rows mirrored about the spine, so every slice
# turns its pin edge to the spine and its pin window to the centre channel:
# north-west R0, north-east MY, south-west MX, south-east R180. Pin tracks
# stay on the top's grid, since the west copies start on a site and the
# east copies end on one.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tse_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4} {
  error "macro_place: [llength $slices] tse_slice instances"
}

set master [[lindex $slices 0] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
set west_x [expr {[$core xMin] / $site * $site}]
set east_x [expr {[$core xMax] / $site * $site - $slice_width}]
set north_y [expr {[$core yMax] - $slice_height}]
set south_y [$core yMin]

foreach inst $slices {x y orient} [list \
    $west_x $north_y R0 \
    $east_x $north_y MY \
    $west_x $south_y MX \
    $east_x $south_y R180] {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %s %s at %.2f %.2f" [$inst getName] $orient [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
set channel [expr {($east_x - $west_x - $slice_width) / $dbu}]
puts [format "macro_place: channel %.2f um, spine %.2f um" $channel \
  [expr {($north_y - $south_y - $slice_height) / $dbu}]]
if {$channel > $::env(TOP_CHANNEL_WIDTH)} {
  error "macro_place: channel of $channel um is wider than $::env(TOP_CHANNEL_WIDTH) um"
}

# PIN WINDOW
# The slice's signal pins, in its own frame, bound the stretch of the spine
# edge where the slices' wiring lands.
set window_west $slice_width
set window_east 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  set window_west [expr {min($window_west, [$box xMin])}]
  set window_east [expr {max($window_east, [$box xMax])}]
}

# SUPERBLOCK SRAMS
# Each SRAM lies along one face of the spine, outside the pin windows and
# behind its halo, with its pins facing the spine's middle. u_sb_lo goes west
# against the south slices (MX), u_sb_hi east against the north slices (R0).
# Nothing above or below them needs to cross, so they cut no vertical route,
# and the horizontal tracks through the middle of the spine stay whole.
proc macro_place_sram {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: [llength $found] SRAMs under $wrapper"
  }
  return [lindex $found 0]
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr {round($halo_x * $dbu)}]
set halo_vertical [expr {round($halo_y * $dbu)}]
set row [expr {round(3.78 * $dbu)}]

set sram_lo [macro_place_sram u_sb_lo]
set sram_hi [macro_place_sram u_sb_hi]
set sram_width [[$sram_lo getMaster] getWidth]
set sram_height [[$sram_lo getMaster] getHeight]
set lo_x [expr {($west_x + $window_west - $halo - $sram_width) / $site * $site}]
set hi_x [expr {($east_x + $slice_width - $window_west + $halo + $site - 1) / $site * $site}]
# One row more than the halo, since the legalizer's padding check fails a
# slice whose halo reaches the SRAM's row.
set lo_y [expr {($south_y + $slice_height + $halo_vertical + $row - 1) / $row * $row + $row}]
set hi_y [expr {($north_y - $halo_vertical - $sram_height) / $row * $row - $row}]

foreach inst [list $sram_lo $sram_hi] x [list $lo_x $hi_x] y [list $lo_y $hi_y] orient {MX R0} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %s %s at %.2f %.2f" [$inst getName] $orient [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
