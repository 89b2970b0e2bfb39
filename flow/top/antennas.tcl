# SLICE PIN DIODES
# The slice abstract carries no antenna areas, so the router can leave a long
# top-level wire on a slice input, or on a gate that a slice output drives,
# that breaks the antenna rule in the GDS while check_antennas passes. One
# sg13g2_antennanp goes beside each slice input pin and each gate driven by
# a slice, and is then legalized.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "antennas: sg13g2_antennanp is not in the libraries"
}

proc antenna_add {block master net x y} {
  set diode [odb::dbInst_create $block $master antenna_slice_[incr ::antenna_count]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set ::antenna_count 0
set protected_loads [dict create]
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "tse_slice"} {
    continue
  }
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      antenna_add $block $diode_master $net [$box xMin] [$box yMin]
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $slice || ![$load isInputSignal]} {
        continue
      }
      if {[[$load_inst getMaster] isBlock]} {
        continue
      }
      set key "[$load_inst getName]/[[$load getMTerm] getName]"
      if {[dict exists $protected_loads $key]} {
        continue
      }
      dict set protected_loads $key 1
      lassign [$load_inst getLocation] x y
      antenna_add $block $diode_master $net $x $y
    }
  }
}
puts "antennas: $::antenna_count diodes beside slice pins and the gates they drive"

global_connect
detailed_placement
check_placement -verbose

# GATED CLOCK RULES
# The trees below the spine's clock gates take the plain rule. With a gate
# for every word of the masks, the survive table and the APB table, their
# double-spaced upper levels crowded the horizontal layers over the survive
# table and global routing kept about 4,000 overflows (runs/10). The main
# trees from clk_core and pclk keep their rule from the port to the gates.
set plain 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[regexp {(gated_clk|mask_clk|survive_clk|hash_clk|bitmap_clk)$} [$net getName]]} {
    $net setNonDefaultRule NULL
    incr plain
  }
}
puts "antennas: $plain gated clock nets take the plain rule"
