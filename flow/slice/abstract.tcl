# SESSION
# One corner a session: with several loaded, every view would carry the slow
# clock-to-output.
set view_corner $::env(SLICE_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_ODB)

set stage [string index [file tail $::env(SLICE_ODB)] 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set spef [file rootname $::env(SLICE_ODB)].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# VIEWS
# write_timing_model folds source latency into its arcs, so it is zeroed.
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tse_slice_$view_corner -cell_name tse_slice \
  $::env(SLICE_OUT)/tse_slice_$view_corner.lib

# LEF
# The bloated obstruction would also cover TopMetal1, where the slice has
# nothing but its supply pin straps, and the top's straps laid on them would
# read as shorts. Its TopMetal1 and TopVia1 obstructions are dropped, so the
# pins alone describe that layer.
if {$view_corner eq "slow"} {
  set lef_path $::env(SLICE_OUT)/tse_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef_path.full
  set source [open $lef_path.full r]
  set target [open $lef_path w]
  set in_obs 0
  set skipping 0
  while {[gets $source line] >= 0} {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      set skipping 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set skipping [expr {[lindex $line 1] in {TopMetal1 TopVia1}}]
    }
    if {!$skipping} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $lef_path.full
}
