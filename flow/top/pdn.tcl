# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc pdn_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# STRAP COLUMNS
# Each slice brings its supply as upright TopMetal1 pin straps. The west
# copies share their columns, and so do the east ones.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tse_slice"} {
    continue
  }
  foreach net {VDD VSS} {
    foreach shape [[$inst findITerm $net] getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq "TopMetal1"} {
        dict set columns [list $net [$box xMin] [$box xMax]] 1
      }
    }
  }
}
if {[dict size $columns] == 0} {
  error "pdn: the slices have no TopMetal1 supply straps"
}
set columns [lsort -integer -index 1 [dict keys $columns]]
set ::pdn_columns $columns

# SPINE GRID
# Metal1 rails, the slice columns carried across the spine, and Metal5
# straps 37.8 um apart. The slices cut every core stripe, so pdngen lays
# TopMetal1 in the spine only.
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer Metal1 -width 0.44 -followpins

set die_width [pdn_um [$die dx]]
foreach column $columns {
  lassign $column net west east
  add_pdn_stripe -grid spine -layer TopMetal1 -nets $net -number_of_straps 1 \
    -width [pdn_um [expr {$east - $west}]] -pitch $die_width \
    -offset [pdn_um [expr {($west + $east) / 2 - [$core xMin]}]]
}

set spine_south [$core yMin]
set spine_north [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tse_slice"} {
    set box [$inst getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
      set spine_north [expr {min($spine_north, [$box yMin])}]
    } else {
      set spine_south [expr {max($spine_south, [$box yMax])}]
    }
  }
}

# Metal5 runs parallel to the rails, so each strap sits midway between two
# rails. Over a rail of the other net it would cut that rail off from every
# via stack.
set row_height 3.78
set metal5_pitch 75.6
set metal5_pairs [expr {int([pdn_um [expr {$spine_north - $spine_south}]] / $metal5_pitch)}]
set metal5_offset [expr {(ceil([pdn_um [expr {$spine_south - [$core yMin]}]] / $row_height) + 5.5) * $row_height}]
add_pdn_stripe -grid spine -layer Metal5 -width 1.8 -pitch $metal5_pitch \
  -offset $metal5_offset -number_of_straps $metal5_pairs -starts_with POWER

add_pdn_connect -grid spine -layers {Metal1 TopMetal1}
add_pdn_connect -grid spine -layers {Metal5 TopMetal1}

# SUPERBLOCK SRAMS
# Their supply pins run upright on Metal4: VDD! over the 38.8 um next to
# the signal pins, VDDARRAY! over the far 18.9 um and VSS! over the whole
# height, so the stripes span the macro in either orientation. Five
# pairs of Metal5 stripes cross both bands and meet the TopMetal1 columns.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist \
  -grid_over_pg_pins -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 12.0 -offset 4.0 \
  -number_of_straps 5 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
