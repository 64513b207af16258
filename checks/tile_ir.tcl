read_db $::env(TILE_IR_ODB)
source $::env(PROJECT_ROOT)/flow/tile/load.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/tile/func.sdc
read_spef $::env(TILE_IR_SPEF)

# GRID RESISTANCE
# pdn.tcl sets M8 and M9 before any Liberty has fixed the units, so the database holds
# 3.4e-10 ohm per square for both. The values meant there are set again here, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# BANK FOOTPRINTS
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts "IR dbu $dbu"
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sb_bank"} continue
  set box [$inst getBBox]
  puts [format "IR bank %s %.3f %.3f %.3f %.3f" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# GRID AND STANDARD-CELL LOADS
# PSM's SPICE writer looks up a current for every cell on the grid and stops at taps and
# fillers, which have no Liberty cell. They are given zero power. The writer also needs a
# solved grid, so the grid is analysed first, without the banks' current.
foreach inst [[ord::get_db_block] getInsts] {
  if {[sta::find_liberty_cell [[$inst getMaster] getName]] eq "NULL"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}
set net $::env(TILE_IR_NET)
set_pdnsim_net_voltage -net VDD -voltage $::env(TILE_IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net $net -vsrc $::env(TILE_IR_SOURCES)
write_pg_spice -net $net -vsrc $::env(TILE_IR_SOURCES) $::env(TILE_IR_SPICE)
puts "IR done $net"
