# AFTER GLOBAL PLACEMENT
# The APB table's words are drawn together, then the scan chains are
# stitched.

# APB TABLE WORDS
# Each word of the survive table is written through a clock gate of its
# own. Left free, global placement spread a word's 32 registers up to
# 1,400 um along the spine, and the word's gated tree reached them with long
# wires: on the rebuilt top's second ECO round, 592 pclk registers lay over
# 150 um from their clock driver, and 11 register clock pins had failed
# sign-off's slew limit in the round before (runs/11-top-closure.rst, Clock
# tree). A placement region for each word stopped timing-driven global
# placement with RSZ-2008 on the nets into the regions (runs/12), so each
# word's gate and registers are moved here towards their centroid instead,
# to TOP_TABLE_CLUSTER times their distance from it; legalization then
# seats them. 0 leaves the words where global placement put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set factor $::env(TOP_TABLE_CLUSTER)
if {$factor > 0} {
  set words [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_apb_regs\.gen_table\\\[([0-9]+)\\\]\.} [$inst getName] -> word]} {
      dict lappend words $word $inst
    }
  }
  if {[dict size $words] == 0} {
    error "post_global_place: no APB table word found"
  }
  set widest 0.0
  foreach word [dict keys $words] {
    set members [dict get $words $word]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set west Inf
    set east -Inf
    foreach inst $members {
      lassign [$inst getLocation] x y
      set new_x [expr {round($centre_x + $factor * ($x - $centre_x))}]
      set new_y [expr {round($centre_y + $factor * ($y - $centre_y))}]
      $inst setLocation $new_x $new_y
      set west [expr {min($west, $x)}]
      set east [expr {max($east, $x)}]
    }
    set widest [expr {max($widest, ($east - $west) / double($dbu))}]
  }
  puts [format "post_global_place: %d APB table words drawn to %.2f of their spread, widest %.0f um before" \
    [dict size $words] $factor $widest]
}

source [file join [file dirname [info script]] stitch.tcl]
