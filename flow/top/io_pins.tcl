# SPINE AND CHANNEL
# West and east pins face the spine. North and south pins sit in the centre
# channel between the two slices of a row and run down it to the spine.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

set spine_south [$die yMin]
set spine_north [$die yMax]
set channel_west [$die xMin]
set channel_east [$die xMax]
set slice_side {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tse_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle_y} {
    set spine_north [expr {min($spine_north, [$box yMin])}]
  } else {
    set spine_south [expr {max($spine_south, [$box yMax])}]
  }
  if {[$box xMin] > $middle_x} {
    set channel_east [expr {min($channel_east, [$box xMin])}]
    dict set slice_side [$inst getName] right
  } else {
    set channel_west [expr {max($channel_west, [$box xMax])}]
    dict set slice_side [$inst getName] left
  }
}

# 2 um clear of the slice edges
set clear 2.0
set spine_lo [expr {$spine_south / $dbu + $clear}]
set spine_hi [expr {$spine_north / $dbu - $clear}]
set spine [format "%.2f-%.2f" $spine_lo $spine_hi]
set channel [format "%.2f-%.2f" [expr {$channel_west / $dbu + $clear}] [expr {$channel_east / $dbu - $clear}]]

# FUNCTIONAL PINS
set_io_pin_constraint -region left:$spine -pin_names \
  [get_ports {rec_tvalid rec_tdata[*] bc_valid bc_block[*] cap_in[*]}]
set_io_pin_constraint -region right:$spine -pin_names \
  [get_ports {cap_out[*] cand_valid cand_data[*] cand_ready}]
set_io_pin_constraint -region top:$channel -pin_names \
  [get_ports {apb_* pclk presetn}]

# CLOCK AND TEST CONTROLS
# clk_core takes the middle of the south channel on Metal4 with 8 um free on
# either side, so that the clock's non-default rule holds from the port up
# the channel to the root buffer.
set clock_clear 8.0
set channel_middle [expr {($channel_west + $channel_east) / 2.0 / $dbu}]
set clock_x [expr {round($channel_middle / 0.48) * 0.48}]
place_pin -pin_name clk_core -layer Metal4 -location [list $clock_x 0.36] -pin_size {0.20 0.72}
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$channel_west / $dbu + $clear}] \
  [expr {$clock_x - $clock_clear}]] -pin_names [get_ports {rst_core_n test_mode}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$clock_x + $clock_clear}] \
  [expr {$channel_east / $dbu - $clear}]] -pin_names [get_ports {scan_en}]

# SCAN PORTS
# A slice's chains keep their ports on the edge beside that slice. The top's
# own chains of each clock are shared between the two edges, and each chain's
# two ports take a band of the edge of their own, which the stitching reads
# back to give the chain the flops of that band.
set package [open $::env(TOP_ROOT)/rtl/tse_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {CORE_CHAINS\s*=\s*(\d+)} $package_text -> core_chains] ||
    ![regexp {APB_CHAINS\s*=\s*(\d+)} $package_text -> apb_chains]} {
  error "io_pins: no chain counts in tse_pkg"
}

set slice_ports {left {} right {}}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction chain]} {
    continue
  }
  if {$chain < $core_chains + $apb_chains} {
    continue
  }
  set side ""
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $slice_side $name]} {
        set side [dict get $slice_side $name]
      }
    }
  }
  if {$side eq ""} {
    error "io_pins: [$bterm getName] reaches no slice"
  }
  dict lappend slice_ports $side [$bterm getName]
}
foreach side {left right} {
  set_io_pin_constraint -region $side:$spine -pin_names [get_ports [dict get $slice_ports $side]]
}

set first 0
foreach chains [list $core_chains $apb_chains] {
  set west_chains [expr {($chains + 1) / 2}]
  for {set index 0} {$index < $chains} {incr index} {
    if {$index < $west_chains} {
      set side left
      set band $index
      set bands $west_chains
    } else {
      set side right
      set band [expr {$index - $west_chains}]
      set bands [expr {$chains - $west_chains}]
    }
    set height [expr {($spine_hi - $spine_lo) / $bands}]
    set low [expr {$spine_lo + $band * $height}]
    set chain [expr {$first + $index}]
    set_io_pin_constraint -region [format "%s:%.2f-%.2f" $side $low [expr {$low + $height}]] \
      -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
  }
  incr first $chains
}
puts [format "io_pins: west and east %s um, north %s um, clk_core at %.2f um" $spine $channel $clock_x]
puts "io_pins: slice scan ports west [llength [dict get $slice_ports left]], east [llength [dict get $slice_ports right]]"
