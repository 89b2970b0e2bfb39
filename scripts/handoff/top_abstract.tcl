# SESSION
# Each corner has a session of its own, because with several loaded the
# fast view would carry the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set failures {}

proc require {path what} {
  if {$path eq "" || ![file exists $path]} {
    puts "top-abstract: missing $what $path"
    exit 1
  }
}

# LIBERTY AND DATABASE
foreach lib $::env(HANDOFF_LIBS) {
  require $lib Liberty
  read_liberty $lib
}
require $::env(HANDOFF_ODB) database
read_db $::env(HANDOFF_ODB)

set unlinked {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  lappend failures "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 4]"
}

# PARASITICS
# The SPEF goes in ahead of the SDC, whose port budgets count from the mean
# clock arrival at the registers.
set spef $::env(HANDOFF_SPEF)
require $spef SPEF
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
source $::env(HANDOFF_ANNOTATION)
if {[catch {unannotated_drivers} found]} {
  lappend failures $found
} else {
  foreach {kind names} $found {
    if {$kind ne "unloaded" && [llength $names] > 0} {
      lappend failures "[llength $names] $kind drivers in $spef (first [lindex $names 0])"
    }
  }
  puts "top-abstract: [llength [dict get $found unloaded]] unloaded drivers without wires"
}

# CONSTRAINTS
set ::clock_tree_built 1
require $::env(HANDOFF_SDC) SDC
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/tse_top_${mode}_$corner.sdc

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}

# VIEWS
write_timing_model -library_name tse_top_${mode}_$corner -cell_name tse_top $out/tse_top_${mode}_$corner.lib
puts "top-abstract: tse_top_${mode}_$corner written"
