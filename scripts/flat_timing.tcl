# SESSION
set view $::env(FLAT_VIEW)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set report_path [file join $out ${view}_$corner.rpt]
set summary_path [file join $out ${view}_$corner.slack]
file delete $report_path $summary_path
set failures {}

proc require {path what} {
  if {$path eq "" || ![file exists $path]} {
    puts "flat-timing: missing $what $path"
    exit 1
  }
}

# Output of one command as a string
proc capture {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  require $lib Liberty
  read_liberty $lib
}

switch $view {
  flat {
    set design tse_top
    set netlists [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST)]
    set sdc $::env(FLAT_TOP_SDC)
  }
  top {
    set design tse_top
    set netlists [list $::env(FLAT_TOP_NETLIST)]
    set sdc $::env(FLAT_TOP_SDC)
  }
  slice {
    set design tse_slice
    set netlists [list $::env(FLAT_SLICE_NETLIST)]
    set sdc $::env(FLAT_SLICE_SDC)
  }
  default {
    puts "flat-timing: unknown view $view"
    exit 1
  }
}
foreach netlist $netlists {
  require $netlist netlist
  read_verilog $netlist
}
if {[catch {link_design $design} message]} {
  puts "flat-timing: link_design $design failed: $message"
  exit 1
}

# LINK CHECKS
# OpenSTA links a cell it can't find as an empty box with a warning only,
# so every leaf is checked for a Liberty cell here.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $boxes] > 0} {
  lappend failures "[llength $boxes] instances link to no Liberty cell: [lrange $boxes 0 4]"
}

set slices [get_cells -quiet -filter "ref_name == tse_slice" *]
if {$view ne "slice" && [llength $slices] != 4} {
  lappend failures "[llength $slices] slice instances found at the top, 4 expected"
}
foreach slice $slices {
  set linked [get_property $slice is_hierarchical]
  if {$view eq "flat" && !$linked} {
    lappend failures "[get_full_name $slice] is not linked to the slice netlist"
  }
  if {$view eq "top" && $linked} {
    lappend failures "[get_full_name $slice] is not the slice abstract"
  }
}

# Timing on a netlist that did not link would mean nothing.
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "flat-timing $view $corner: FAIL"
  exit 1
}

# PARASITICS
set spef_reads {}
if {$view eq "slice"} {
  lappend spef_reads {} $::env(FLAT_SLICE_SPEF)
} else {
  lappend spef_reads {} $::env(FLAT_TOP_SPEF)
}
if {$view eq "flat"} {
  foreach slice $slices {
    lappend spef_reads [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
}
foreach {path spef} $spef_reads {
  require $spef SPEF
}

# The SDC takes port budgets from the mean clock arrival, so it is read once
# the wires are known. Loads that it sets are timed only after the SPEF is
# read again.
proc read_all_spef {spef_reads} {
  foreach {path spef} $spef_reads {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}
read_all_spef $spef_reads
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_all_spef $spef_reads

source [file join [file dirname [info script]] annotation.tcl]
if {[catch {unannotated_drivers} found]} {
  lappend failures $found
  set unloaded {}
} else {
  foreach {kind names} $found {
    if {$kind ne "unloaded" && [llength $names] > 0} {
      lappend failures "[llength $names] drivers with $kind parasitics: [lrange $names 0 4]"
    }
  }
  set unloaded [dict get $found unloaded]
}

# SLACK
set checks [expr {$corner eq "fast" ? {hold} : {setup hold}}]
set lines {}
set summary {}
lappend lines "$view timing at the $corner corner"
foreach netlist $netlists {
  lappend lines "netlist [file normalize $netlist]"
}
foreach {path spef} $spef_reads {
  lappend lines "spef [expr {$path eq "" ? $design : $path}] [file normalize $spef]"
}
lappend lines "sdc $sdc"
lappend lines "[llength $unloaded] drivers without load or parasitics"
lappend lines "setup counts every late check (recovery too), hold every early one (removal too)"
lappend lines ""

foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -endpoint_path_count 1]
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
  if {[dict size $worst] == 0} {
    lappend failures "no $check paths found"
  }
  dict for {name slack} $worst {
    lappend lines [format "slack %-6s %-8s %9.3f" $check $name $slack]
    lappend summary [list $check $name $slack]
    if {$view eq "flat" && $slack < 0} {
      lappend failures "$check slack of $name is [format %.3f $slack] ns"
    }
  }

  lappend lines "" "ten worst $check paths"
  lappend lines [format "  %9s  %-8s  %-40s %s" slack clock startpoint endpoint]
  set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 9] {
    set clock [get_property $path_end endpoint_clock]
    lappend lines [format "  %9.3f  %-8s  %-40s %s" [get_property $path_end slack] \
      [expr {$clock eq "" ? "-" : [get_name $clock]}] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  lappend lines ""
  lappend details [capture report_checks -path_delay $delay -format full_clock_expanded -digits 3]
}

# SUMMARY
set handle [open $summary_path w]
foreach row $summary {
  puts $handle $row
}
close $handle

# Against each level's own timing, from the same corner
if {$view eq "flat"} {
  set columns {flat top slice}
  set table {}
  foreach column $columns {
    set path [file join $out ${column}_$corner.slack]
    if {![file exists $path]} {
      lappend failures "no $column timing at the $corner corner ($path)"
      continue
    }
    set handle [open $path]
    foreach row [split [string trim [read $handle]] "\n"] {
      lassign $row check name slack
      dict set table "$check $name" $column $slack
    }
    close $handle
  }
  lappend lines "worst slack in ns at the $corner corner" \
    [format "  %-6s %-9s %9s %12s %12s" check clock flat "top alone" "slice alone"]
  dict for {key row} $table {
    set cells {}
    foreach column $columns {
      lappend cells [expr {[dict exists $row $column] ? [format %.3f [dict get $row $column]] : "-"}]
    }
    lappend lines [format "  %-6s %-9s %9s %12s %12s" {*}$key {*}$cells]
  }
  lappend lines ""
}

# REPORT
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "flat-timing $view $corner: FAIL" : "flat-timing $view $corner: PASS"}]
set handle [open $report_path w]
foreach line $lines {
  puts $line
  puts $handle $line
}
puts $handle ""
puts $handle [join $details "\n"]
close $handle
exit [expr {[llength $failures] > 0}]
