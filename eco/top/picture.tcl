# PICTURE OF THE ECO
# The spine around the ECO's cells, routing and supply grid hidden, with
# the added cells, the new registers and the apb_rdata registers that take
# RESULT in highlight groups 0 to 2.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set groups {{eco1_*} {u_search_ctrl.result_* u_apb_regs.result_q*} {u_apb_regs.apb_rdata*}}
set group 0
foreach patterns $groups {
  set count 0
  foreach pattern $patterns {
    incr count [select -type Inst -name $pattern -highlight $group]
  }
  if {$count == 0} {
    error "picture: no cell matches $patterns"
  }
  puts "picture: highlight group $group: $patterns, $count cells"
  incr group
}

# The ECO's cells with 60 um around them
set x_min 1e9
set y_min 1e9
set x_max 0
set y_max 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {eco1_*} $name] && ![string match {u_search_ctrl.result_*} $name] && ![string match {u_apb_regs.result_q*} $name]} {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin] / $dbu)}]
  set y_min [expr {min($y_min, [$box yMin] / $dbu)}]
  set x_max [expr {max($x_max, [$box xMax] / $dbu)}]
  set y_max [expr {max($y_max, [$box yMax] / $dbu)}]
}
set area [list [expr {$x_min - 60}] [expr {$y_min - 60}] [expr {$x_max + 60}] [expr {$y_max + 60}]]
puts "picture: area $area um"

save_image -area $area -width 1000 $::env(ECO_PICTURE)
puts "picture: $::env(ECO_PICTURE)"
