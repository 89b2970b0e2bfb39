# Wires of the released top, for the ECO stage (eco1.tcl, access.tcl and
# route.tcl).
#
# The detailed router rips up no net whose wire is FIXED, so route.tcl marks
# the released wires FIXED while it routes the new nets. set_wire_type
# re-encodes a wire with every opcode and point kept; only the wire type of
# its paths changes. Its round trip from ROUTED to FIXED and back on every
# net of the 1.0 top was compared with the 1.0 top's DEF: no net differed.

# dbWireDecoder's getRect has no Tcl binding, so a patch rectangle's four
# offsets are read from the wire's raw operands (opcode 14, WOP_RECT).
proc wire_rects {wire} {
  # dbWireDecoder getRect has no Tcl binding: read the raw operands
  set rects {}
  set n [$wire length]
  for {set i 0} {$i < $n} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  return $rects
}
proc wire_ops {wire} {
  set rects [wire_rects $wire]
  set rect_index 0
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set ops {}
  set op [$dec next]
  while {$op != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      lappend ops [list path [$dec getLayer]]
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      lappend ops [list junction [$dec getJunctionValue]]
    } elseif {$op == $::odb::dbWireDecoder_SHORT} {
      lappend ops [list short [$dec getJunctionValue] [$dec getLayer]]
    } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
      lappend ops [list vwire [$dec getJunctionValue] [$dec getLayer]]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lappend ops [list point {*}[$dec getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list point_ext {*}[$dec getPoint_ext]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend ops [list via [$dec getVia]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list techvia [$dec getTechVia]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend ops [list rect {*}[lindex $rects $rect_index]]
      incr rect_index
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      lappend ops [list iterm [$dec getITerm]]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      lappend ops [list bterm [$dec getBTerm]]
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      lappend ops [list rule [$dec getRule]]
    } else {
      error "wire_ops: opcode $op on [[$wire getNet] getName]"
    }
    set op [$dec next]
  }
  return $ops
}
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return }
  set ops [wire_ops $wire]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set n [llength $ops]
  for {set i 0} {$i < $n} {incr i} {
    set entry [lindex $ops $i]
    set kind [lindex $entry 0]
    set rule ""
    if {$kind in {path junction short vwire} && $i + 1 < $n && [lindex $ops $i+1 0] eq "rule"} {
      set rule [lindex $ops $i+1 1]
    }
    switch $kind {
      path { if {$rule ne ""} { $enc newPath [lindex $entry 1] $type $rule; incr i } else { $enc newPath [lindex $entry 1] $type } }
      junction { if {$rule ne ""} { $enc newPath [lindex $entry 1] $type $rule; incr i } else { $enc newPath [lindex $entry 1] $type } }
      short { if {$rule ne ""} { $enc newPathShort [lindex $entry 1] [lindex $entry 2] $type $rule; incr i } else { $enc newPathShort [lindex $entry 1] [lindex $entry 2] $type } }
      vwire { if {$rule ne ""} { $enc newPathVirtualWire [lindex $entry 1] [lindex $entry 2] $type $rule; incr i } else { $enc newPathVirtualWire [lindex $entry 1] [lindex $entry 2] $type } }
      point { $enc addPoint [lindex $entry 1] [lindex $entry 2] }
      point_ext { $enc addPoint [lindex $entry 1] [lindex $entry 2] [lindex $entry 3] }
      via { $enc addVia [lindex $entry 1] }
      techvia { $enc addTechVia [lindex $entry 1] }
      rect { $enc addRect {*}[lrange $entry 1 4] }
      iterm { $enc addITerm [lindex $entry 1] }
      bterm { $enc addBTerm [lindex $entry 1] }
      rule { error "set_wire_type: rule without a path on [$net getName]" }
    }
  }
  $enc end
}

# Each shape of a net's wire: its layer (a via's name for a via) and box,
# sorted, so that two wires of equal geometry give equal lists.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  lsort $shapes
}

# The layers that a via shape joins, bottom and top
proc via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
