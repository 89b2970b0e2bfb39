# CLOCK GATES BY REGION
# Before the clock tree, each clock gate whose registers spread over more
# than one region of TOP_GATE_REGION um square is cloned, one gate per
# region, and each region's registers move to the clone that stands at the
# centre of their bounding box. The clone has the same enable, test enable
# and clock as the gate it copies, so the logic is unchanged. The tree is
# then built below each clone over one region only. On the rebuilt top's
# second ECO round (build/top9a) the APB table words' and the search
# controller's mask gates drove registers spread up to 1,400 um along the
# spine, and 592 pclk and 61 clk_core registers lay over 150 um from their
# clock driver (runs/12). 0 leaves the gates as synthesis made them.
set region_um $::env(TOP_GATE_REGION)
if {$region_um > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [expr {round($region_um * $dbu)}]
  set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
  if {$gate_master eq "NULL"} {
    error "gate_clones: no sg13g2_slgcp_1 master"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    error "gate_clones: no clock gate found"
  }
  set cloned 0
  set clones 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      error "gate_clones: [$gate getName] has no GCLK net"
    }
    # Registers by region; anything but a register clock pin stops the gate
    # from being cloned.
    set bins [dict create]
    set plain 1
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {![[$sink getMaster] isSequential] || [[$sink getMaster] isBlock]} {
        set plain 0
        break
      }
      set box [$sink getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend bins "[expr {$x / $region}] [expr {$y / $region}]" [list $iterm $x $y]
    }
    if {!$plain || [dict size $bins] < 2} continue
    incr cloned
    # The region with most registers keeps the original gate.
    set order [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
      [lmap {key members} $bins {set members}]]
    set index 0
    foreach members $order {
      set xs [lmap member $members {lindex $member 1}]
      set ys [lmap member $members {lindex $member 2}]
      set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      if {$index == 0} {
        set target $gate
      } else {
        set name "[$gate getName]_region$index"
        set target [odb::dbInst_create $block $gate_master $name]
        foreach pin {GATE SCE CLK} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gclk getName]_region$index"]
        [$target findITerm GCLK] connect $net
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $target setLocation [expr {$cx - [[$target getMaster] getWidth] / 2}] $cy
      $target setPlacementStatus PLACED
      incr index
    }
  }
  puts "gate_clones: $cloned of [llength $gates] gates spread over more than one ${region_um} um region, $clones clones added"
  # Each enable now reaches its clones across the spine, so its net is
  # buffered and its driver sized as placement's repair did for the rest.
  estimate_parasitics -placement
  repair_design_helper
  detailed_placement
  check_placement -verbose
}

# ROOT REGIONS
# The registers on a clock port's own net are driven by one buffer per
# part of the spine, about TOP_ROOT_REGION um long, at the centre of the
# region's registers, so that the clock tree below each buffer covers a
# square part of the spine. Left as one net, the spine's registers span
# 3,400 by 570 um, and the tree's H pattern, which turns at each level,
# ended in leaf regions of 425 by 71 um whose leaf buffers lay up to 950 um
# from the branch that drove them (build/top9a, 4_1_cts.log). 0 leaves the
# port's net whole.
set root_um $::env(TOP_ROOT_REGION)
if {$root_um > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  if {$buffer_master eq "NULL"} {
    error "gate_clones: no sg13g2_buf_16 master"
  }
  foreach port {clk_core pclk} {
    set net [$block findNet $port]
    if {$net eq "NULL"} {
      error "gate_clones: no net $port"
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$iterm isOutputSignal] || ![$master isSequential] || [$master isBlock]
          || [$master getName] eq "sg13g2_slgcp_1"} continue
      set box [$sink getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] == 0} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set low [tcl::mathfunc::min {*}$xs]
    set span [expr {[tcl::mathfunc::max {*}$xs] - $low + 1}]
    set count [expr {max(1, round($span / ($root_um * $dbu)))}]
    if {$count < 2} continue
    # Regions hold equal numbers of registers, so that the trees below
    # their buffers have the same depth.
    set width [expr {double($span) / $count}]
    set sinks [lsort -integer -index 1 $sinks]
    set regions [dict create]
    set position 0
    foreach sink $sinks {
      dict lappend regions [expr {$position * $count / [llength $sinks]}] $sink
      incr position
    }
    dict for {index members} $regions {
      set xs [lmap member $members {lindex $member 1}]
      set ys [lmap member $members {lindex $member 2}]
      set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set buffer [odb::dbInst_create $block $buffer_master "clkregion_${index}_$port"]
      [$buffer findITerm A] connect $net
      set region_net [odb::dbNet_create $block "clkregion_${index}_$port"]
      $region_net setSigType CLOCK
      [$buffer findITerm X] connect $region_net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $region_net
      }
      $buffer setLocation [expr {$cx - [$buffer_master getWidth] / 2}] $cy
      $buffer setPlacementStatus PLACED
    }
    puts "gate_clones: $port registers in $count regions of [format %.0f [expr {$width / $dbu}]] um"
  }
  detailed_placement
  check_placement -verbose
}
