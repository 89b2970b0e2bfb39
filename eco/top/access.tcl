# Pin access of the new cells, for the ECO stage (eco1.tcl).
#
# The detailed router reaches each pin at the access point that its pin
# access step chose. Where that point of a new cell's pin lies under a
# released Metal2 wire, the router can only connect the pin by moving the
# released wire, and each such wire counts as a rerouted net. access_place
# moves each new cell with such a pin to the nearest free place in its rows
# from which every pin can be reached, before the new nets are routed.
#
# A pin counts as reachable where the Via1 landing at its preferred access
# point keeps Metal2 spacing from every released
# shape, and the landing can leave either along its Metal2 track for 1 um
# each way or up to Metal3. A pin without an access point is tried at each
# Metal2 track over its Metal1 shape. The estimate reads the released nets'
# wires and the grid's shapes on Metal2 and Metal3; it doesn't know the new
# nets' own wires, and takes a cell's access points in another place or a
# flipped row as those of its present place, mirrored.

set ::access_tile [expr {10 * $::dbu}]
set ::access_layers {Metal2 Metal3}
# Half a Via1 landing (0.29 um square) plus Metal2 spacing (0.21 um)
set ::access_pad [expr {round(0.355 * $::dbu)}]
# Half a Metal2 wire (0.2 um) plus spacing, and the 1 um run along the track
set ::access_run_x [expr {round(0.31 * $::dbu)}]
set ::access_run_y [expr {round(1.0 * $::dbu)}]
# How far a cell may move: sites each way, rows each way
set ::access_sites 40
set ::access_rows 3

# The preferred access points of the new cells' pins, from pin_access in an
# OpenROAD run of its own on a copy of the database: pin_access writes the
# access points of every cell, and the open incremental global route then
# takes the wires off every net whose points changed (288 released nets in
# one trial).
proc access_read_points {cells} {
  set ::access_points [dict create]
  set odb $::env(RESULTS_DIR)/eco1_access.odb
  set script $::env(RESULTS_DIR)/eco1_access.tcl
  set points $::env(RESULTS_DIR)/eco1_access.txt
  set names {}
  foreach inst $cells {
    lappend names [$inst getName]
  }
  write_db $odb
  set out [open $script w]
  puts $out [string map [list @ODB@ [list $odb] @POINTS@ [list $points] @NAMES@ [list $names]] {
read_db @ODB@
pin_access
set block [ord::get_db_block]
set out [open @POINTS@ w]
foreach name @NAMES@ {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    foreach point [$iterm getPrefAccessPoints] {
      puts $out [list $name [[$iterm getMTerm] getName] {*}[$point getPoint]]
    }
  }
}
close $out
}]
  close $out
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
    > $::env(RESULTS_DIR)/eco1_access.log 2>@1
  set in [open $points]
  while {[gets $in line] >= 0} {
    lassign $line name pin x y
    dict lappend ::access_points $name/$pin [list $x $y]
  }
  close $in
  file delete $odb
  if {[dict size $::access_points] == 0} {
    error "access: pin_access gave no access point"
  }
}

proc access_tiles {x1 y1 x2 y2} {
  set tile $::access_tile
  set keys {}
  for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
    for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

# A shape of a released wire, with its net's name (empty for the grid)
proc access_occupy {layer x1 y1 x2 y2 owner} {
  if {$layer ni $::access_layers} {
    return
  }
  foreach key [access_tiles $x1 $y1 $x2 $y2] {
    if {[info exists ::access_area($key)]} {
      lappend ::access_shapes($layer,$key) [list $x1 $y1 $x2 $y2 $owner]
    }
  }
}

# The nets whose shapes lie in a box
proc access_owners {layer x1 y1 x2 y2} {
  set owners {}
  foreach key [access_tiles $x1 $y1 $x2 $y2] {
    if {![info exists ::access_shapes($layer,$key)]} {
      continue
    }
    foreach rect $::access_shapes($layer,$key) {
      lassign $rect a1 b1 a2 b2 owner
      if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1 && $owner ne ""} {
        lappend owners $owner
      }
    }
  }
  return $owners
}

proc access_free {layer x1 y1 x2 y2} {
  foreach key [access_tiles $x1 $y1 $x2 $y2] {
    if {![info exists ::access_shapes($layer,$key)]} {
      continue
    }
    foreach rect $::access_shapes($layer,$key) {
      lassign $rect a1 b1 a2 b2
      if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} {
        return 0
      }
    }
  }
  return 1
}

# The tiles within reach of the new cells, and every shape of the released
# wires and of the grid on them
proc access_init {cells} {
  array unset ::access_area
  array unset ::access_shapes
  array unset ::access_cells
  set reach [expr {($::access_sites * 480 + 10 * $::dbu) / $::access_tile + 1}]
  foreach inst $cells {
    set box [$inst getBBox]
    foreach key [access_tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      lassign [split $key ,] i j
      for {set di -$reach} {$di <= $reach} {incr di} {
        for {set dj -$reach} {$dj <= $reach} {incr dj} {
          set ::access_area([expr {$i + $di}],[expr {$j + $dj}]) 1
        }
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$box getTechLayer] getName]]
          }
          foreach layer $layers {
            access_occupy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set layers [via_layers $shape]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
          access_occupy $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    access_index $inst add
  }
  set ::access_rows_at [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend ::access_rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set metal1 [[ord::get_db_tech] findLayer Metal1]
  set ::access_track_x [[$::block findTrackGrid $metal2] getGridPatternX 0]
  set ::access_track_y [[$::block findTrackGrid $metal1] getGridPatternY 0]
}

proc access_index {inst how} {
  set box [$inst getBBox]
  foreach key [access_tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {![info exists ::access_area($key)]} {
      continue
    }
    if {$how eq "add"} {
      lappend ::access_cells($key) $inst
    } elseif {[info exists ::access_cells($key)]} {
      set at [lsearch -exact $::access_cells($key) $inst]
      if {$at >= 0} {
        set ::access_cells($key) [lreplace $::access_cells($key) $at $at]
      }
    }
  }
}

# The access points of each signal pin of a cell, relative to its origin:
# its preferred one, or else each Metal2 track over its Metal1 shapes
proc access_pins {inst} {
  lassign [$inst getLocation] x0 y0
  lassign $::access_track_x track_x0 track_x_count track_x_step
  lassign $::access_track_y track_y0 track_y_count track_y_step
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set points {}
    set key [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::access_points $key]} {
      set points [dict get $::access_points $key]
    }
    if {[llength $points] == 0} {
      foreach entry [$iterm getGeometries] {
        lassign $entry layer rect
        if {[$layer getName] ne "Metal1"} {
          continue
        }
        set x1 [$rect xMin]
        set y1 [$rect yMin]
        set found 0
        set first_x [expr {$track_x0 + (($x1 - $track_x0 + $track_x_step - 1) / $track_x_step) * $track_x_step}]
        set first_y [expr {$track_y0 + (($y1 - $track_y0 + $track_y_step - 1) / $track_y_step) * $track_y_step}]
        for {set px $first_x} {$px <= [$rect xMax]} {incr px $track_x_step} {
          for {set py $first_y} {$py <= [$rect yMax]} {incr py $track_y_step} {
            lappend points [list [expr {$px - $x0}] [expr {$py - $y0}]]
            set found 1
          }
        }
        if {!$found} {
          lappend points [list [expr {([$rect xMin] + [$rect xMax]) / 2 - $x0}] [expr {([$rect yMin] + [$rect yMax]) / 2 - $y0}]]
        }
      }
    }
    if {[llength $points]} {
      lappend pins [list [[$iterm getMTerm] getName] $points]
    }
  }
  return $pins
}

proc access_point {x y} {
  set pad $::access_pad
  if {![access_free Metal2 [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]]} {
    return 0
  }
  if {[access_free Metal2 [expr {$x - $::access_run_x}] [expr {$y - $::access_run_y}] \
         [expr {$x + $::access_run_x}] [expr {$y + $::access_run_y}]]} {
    return 1
  }
  access_free Metal3 [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]
}

# The pins of a cell that no access point reaches, with the cell at x y,
# flipped or not against its present orientation
proc access_blocked {pins height x y flip} {
  set blocked {}
  foreach pin $pins {
    lassign $pin name points
    set reached 0
    foreach point $points {
      lassign $point px py
      if {$flip} {
        set py [expr {$height - $py}]
      }
      if {[access_point [expr {$x + $px}] [expr {$y + $py}]]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend blocked $name
    }
  }
  return $blocked
}

proc access_room {inst x y width height} {
  set x2 [expr {$x + $width}]
  set y2 [expr {$y + $height}]
  foreach key [access_tiles $x $y $x2 $y2] {
    if {![info exists ::access_area($key)]} {
      return 0
    }
    if {![info exists ::access_cells($key)]} {
      continue
    }
    foreach other $::access_cells($key) {
      if {$other eq $inst} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMin] < $x2 && [$box xMax] > $x && [$box yMin] < $y2 && [$box yMax] > $y} {
        return 0
      }
    }
  }
  return 1
}

# Places of the cell's rows within reach, nearest first
proc access_places {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set places {}
  for {set dr -$::access_rows} {$dr <= $::access_rows} {incr dr} {
    set y [expr {$y0 + $dr * $height}]
    if {![dict exists $::access_rows_at $y]} {
      continue
    }
    foreach segment [dict get $::access_rows_at $y] {
      lassign $segment row_x1 row_x2 orient site
      for {set ds -$::access_sites} {$ds <= $::access_sites} {incr ds} {
        set x [expr {$x0 + $ds * $site}]
        if {$x < $row_x1 || $x + $width > $row_x2 || ($x - $row_x1) % $site != 0} {
          continue
        }
        lappend places [list [expr {abs($x - $x0) + abs($y - $y0)}] $dr $ds $x $y $orient]
      }
    }
  }
  lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $places]]
}

# Moves each new cell with an unreachable pin; returns the counts
proc access_place {cells} {
  access_init $cells
  set checked 0
  set moved 0
  set left {}
  foreach inst $cells {
    set pins [access_pins $inst]
    set master [$inst getMaster]
    set height [$master getHeight]
    lassign [$inst getLocation] x0 y0
    set orient0 [$inst getOrient]
    incr checked
    set blocked [access_blocked $pins $height $x0 $y0 0]
    if {[llength $blocked] == 0} {
      continue
    }
    set best {}
    set best_count [llength $blocked]
    foreach place [access_places $inst] {
      lassign $place reach dr ds x y orient
      if {$dr == 0 && $ds == 0} {
        continue
      }
      if {![access_room $inst $x $y [$master getWidth] $height]} {
        continue
      }
      set count [llength [access_blocked $pins $height $x $y [expr {$orient ne $orient0}]]]
      if {$count < $best_count} {
        set best $place
        set best_count $count
        if {$count == 0} {
          break
        }
      }
    }
    if {$best eq {}} {
      lappend left "[$inst getName]:[join $blocked ,]"
      continue
    }
    lassign $best reach dr ds x y orient
    access_index $inst remove
    $inst setOrient $orient
    $inst setLocation $x $y
    access_index $inst add
    incr moved
    if {$best_count > 0} {
      lappend left "[$inst getName]:$best_count"
    }
  }
  list $checked $moved $left
}

# The released nets whose wires keep the new cells' pins from being reached
# where the cells now are: the router has to move these wires.
proc access_blocking_nets {cells} {
  set nets [dict create]
  set pad $::access_pad
  foreach inst $cells {
    lassign [$inst getLocation] x0 y0
    set pins [access_pins $inst]
    set blocked [access_blocked $pins [[$inst getMaster] getHeight] $x0 $y0 0]
    foreach pin $pins {
      lassign $pin name points
      if {$name ni $blocked} {
        continue
      }
      foreach point $points {
        lassign $point px py
        set x [expr {$x0 + $px}]
        set y [expr {$y0 + $py}]
        set owners [concat \
          [access_owners Metal2 [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]] \
          [access_owners Metal2 [expr {$x - $::access_run_x}] [expr {$y - $::access_run_y}] \
             [expr {$x + $::access_run_x}] [expr {$y + $::access_run_y}]] \
          [access_owners Metal3 [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]]]
        foreach owner $owners {
          dict set nets $owner 1
        }
      }
    }
  }
  lsort [dict keys $nets]
}
