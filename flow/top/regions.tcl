# END REGIONS
# The record hasher and the first capture stage belong at the west end of
# the spine beside their pins, the second capture stage and the whole merger
# at the east end. Left free, the merger settled beside the slices' pins and
# cand_ready then crossed the spine twice on its way to the merger's output
# buffer (-1.62 ns after placement, runs/10-top-rebuild.rst). The regions steer global placement only
# and are dropped again before legalization.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

set spine_south [$core yMin]
set spine_north [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tse_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set spine_north [expr {min($spine_north, [$box yMin])}]
  } else {
    set spine_south [expr {max($spine_south, [$box yMax])}]
  }
}

set depth [expr {round($::env(TOP_END_REGION_WIDTH) * $dbu)}]
set ends [list \
  west [$core xMin] [expr {[$core xMin] + $depth}] \
    {^u_rec_hasher\. ^u_cap_pipe\.stage_q} \
  east [expr {[$core xMax] - $depth}] [$core xMax] \
    {^u_cap_pipe\.cap_out ^u_merger\.}]

foreach {side west east patterns} $ends {
  set region [odb::dbRegion_create $block ${side}_end]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $spine_south $east $spine_north
  set group [odb::dbGroup_create $region ${side}_end]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "regions: no instance matches $patterns"
  }
  puts [format "regions: %s end %.0f to %.0f um, %d instances" $side \
    [expr {$west / $dbu}] [expr {$east / $dbu}] $count]
}
