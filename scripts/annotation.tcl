# Drivers that the SPEF left out or covered only in part. A driver with no
# load (a tree's dummy load, an unused port) has no wire to annotate, so it
# is listed apart and does not count against the extraction.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set counts {}
  set found {missing {} partial {} unloaded {}}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section missing
      dict set counts missing $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      if {$section eq "missing" && [driver_loads $name] == 0} {
        dict lappend found unloaded $name
      } else {
        dict lappend found $section $name
      }
    } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
      continue
    } elseif {[string trim $line] ne ""} {
      error "unparsed line of report_parasitic_annotation: $line"
    }
  }
  if {[dict size $counts] != 2} {
    error "report_parasitic_annotation gave no counts: $text"
  }
  set listed [expr {[llength [dict get $found missing]] + [llength [dict get $found unloaded]]}]
  if {$listed != [dict get $counts missing]
      || [llength [dict get $found partial]] != [dict get $counts partial]} {
    error "report_parasitic_annotation counts $counts but lists $found"
  }
  return $found
}

proc driver_loads {name} {
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  set loads [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]]
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "input"} {
      incr loads
    }
  }
  return $loads
}
