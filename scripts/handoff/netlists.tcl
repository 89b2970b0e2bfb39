# SESSION
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
if {![file exists $::env(HANDOFF_ODB)]} {
  puts "netlists: missing database $::env(HANDOFF_ODB)"
  exit 1
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "netlists: $::env(HANDOFF_ODB) holds [$block getName], expected $level"
  exit 1
}

# PHYSICAL CELLS
# Fill and other cells without a signal pin stay out of both netlists, as
# in the netlist that sign-off extracted against. Antenna diodes have a
# signal pin, so they stay in and match the SPEF.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "netlists: [llength $physical] masters without signal pins left out: $physical"

# NETLISTS
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v
