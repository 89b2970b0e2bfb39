# CLOCK FANOUT GUARD
# The tree's inner levels get a buffer only where a branch runs over
# CTS_BUF_DISTANCE, so the gate of a compact group of registers can drive
# many leaf buffers itself. In the second one-piece make signoff run the
# root buffer of u_search_ctrl.bitmap_clk drove 16 buffers against the
# Liberty fanout limit of 8 (runs/14). Here each clock buffer with more than
# TOP_CLOCK_FANOUT loads gets a level of buffers between it and its loads,
# one for each group of at most TOP_CLOCK_FANOUT loads taken in order along
# x, at the group's centre. A tree without such a buffer is left as built.
set limit $::env(TOP_CLOCK_FANOUT)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
if {$buffer_master eq "NULL"} {
  error "clock_fanout: no sg13g2_buf_16 master"
}
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "NULL" || [llength $loads] <= $limit} continue
  if {[[[$driver getInst] getMaster] getName] ne "sg13g2_buf_16"} continue
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  if {$groups > $limit} {
    error "clock_fanout: [$net getName] has [llength $loads] loads, over two levels of $limit"
  }
  set loads [lsort -integer -index 1 $loads]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} continue
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    # The buffer and its net take different names: where an instance and
    # a net share one, a SPEF node "NET:25" reads as the instance's pin 25
    # (STA-1652, "pin not found"), and the net loses its parasitics. The
    # third one-piece run failed sign-off's parasitics check so (runs/14).
    set stem "${group}_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]"
    set inst_name "clkfanout_buf_$stem"
    set net_name "clkfanout_net_$stem"
    if {[$block findInst $inst_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
      error "clock_fanout: $inst_name or $net_name exists already"
    }
    set buffer [odb::dbInst_create $block $buffer_master $inst_name]
    set group_net [odb::dbNet_create $block $net_name]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation \
      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$buffer_master getWidth] / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $buffer setPlacementStatus PLACED
  }
  puts "clock_fanout: [$net getName] had [llength $loads] loads, now $groups buffers"
  incr split
}
puts "clock_fanout: $split clock nets split"
