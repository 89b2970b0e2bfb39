# CLOCK TREE BALANCE
# The clock tree step builds one tree below each clock gate and each region
# buffer (gate_clones.tcl) and then a tree over those roots, but it does not
# equalise the roots' own insertion: on the placed top of build/top9a split
# into six regions the regions' mean arrivals differed by 1.1 ns at the slow
# corner while each region's own spread stayed under 0.6 ns (runs/13). Here
# each root whose registers' mean arrival falls short of the latest root's
# gets a chain of delay buffers at its clock input, in TOP_CLOCK_BALANCE
# rounds, each round measured again from placement parasitics. 0 leaves the
# tree as built.
set rounds $::env(TOP_CLOCK_BALANCE)
if {$rounds > 0} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster sg13g2_buf_8]
  if {$delay_master eq "NULL"} {
    error "clock_balance: no sg13g2_buf_8 master"
  }
  set_propagated_clock [all_clocks]

  # Clock and late arrival at a register clock pin, in ns from the rising
  # edge; empty if no propagated clock arrives.
  proc balance_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {[llength $found] == 0 || $arrival > [lindex $found 1]} {
        set found [list $clock $arrival]
      }
    }
    $paths finish
    return $found
  }

  # The root of a register's subtree: the first clock gate or region buffer
  # above it, found through the clock tree's buffers.
  proc balance_root {inst} {
    set current $inst
    for {set depth 0} {$depth < 64} {incr depth} {
      set input NULL
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
          set input $iterm
        }
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
      }
      set driver NULL
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        return ""
      }
      set master [[$driver getMaster] getName]
      if {$master eq "sg13g2_slgcp_1" || [string match clkregion_* [$driver getName]]} {
        return $driver
      }
      set current $driver
    }
    error "clock_balance: no root found above [$inst getName]"
  }

  set roots [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set root [balance_root $inst]
    if {$root eq ""} continue
    dict lappend roots [$root getName] $pin
  }
  if {[dict size $roots] == 0} {
    error "clock_balance: no clock gate or region buffer drives a register"
  }

  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    # Mean arrival of each root's registers, by clock.
    set means [dict create]
    set latest [dict create]
    dict for {name pins} $roots {
      set arrivals {}
      foreach pin $pins {
        set found [balance_arrival $pin]
        if {[llength $found] == 2} {
          lassign $found clock arrival
          lappend arrivals $arrival
        }
      }
      if {[llength $arrivals] == 0} continue
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict set means $name [list $clock $mean]
      if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
        dict set latest $clock $mean
      }
    }
    if {[info exists ::env(REPORTS_DIR)]} {
      set handle [open [file join $::env(REPORTS_DIR) clock_balance_$round.rpt] w]
      puts $handle "root mean arrival in ns at the slow corner before round $round, registers, clock, root"
      dict for {name figures} $means {
        puts $handle [format "%.3f %5d %-8s %s" [lindex $figures 1] [llength [dict get $roots $name]] [lindex $figures 0] $name]
      }
      close $handle
    }
    set step $::env(TOP_CLOCK_BALANCE_STEP)
    set moved 0
    dict for {name figures} $means {
      lassign $figures clock mean
      set count [expr {int(([dict get $latest $clock] - $mean) / $step)}]
      if {$count < 1} continue
      set root [$block findInst $name]
      set input [$root findITerm [expr {[[$root getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
      set net [$input getNet]
      set location [$root getLocation]
      for {set index 0} {$index < $count} {incr index} {
        set suffix "${round}_${index}_[regsub -all {[^A-Za-z0-9_]} $name _]"
        set buffer [odb::dbInst_create $block $delay_master "clkdelay_$suffix"]
        set new_net [odb::dbNet_create $block "clkdelay_$suffix"]
        $new_net setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
        $input connect $new_net
        $buffer setLocation [lindex $location 0] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        set net $new_net
        incr added
      }
      incr moved
    }
    puts "clock_balance: round $round, [dict size $means] roots, $moved delayed"
    dict for {clock value} $latest {
      puts [format "clock_balance: round %d, %s latest root mean %.3f ns" $round $clock $value]
    }
    if {$moved == 0} break
    detailed_placement
  }
  puts "clock_balance: $added delay buffers added"
  estimate_parasitics -placement
}
