# ============================================================================
# write_netlist.tcl  Verilog netlist of a placed database
# ============================================================================

source scripts/check_common.tcl
open_database

# An instance that shares its name with a net, as the scan tie cell does, is
# illegal in Verilog, so such instances are renamed in this session only
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    puts "instance $name written as ${name}_cell"
  }
}

# Taps, fill and decap have no Liberty view and no logic
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(OUTPUT)

# LVS netlist: every cell, with its supply pins
if {[info exists ::env(LVS_OUTPUT)]} {
  write_verilog -include_pwr_gnd $::env(LVS_OUTPUT)
}
