# ============================================================================
# write_netlist.tcl
# Netlist of a placed database for the shift simulation
# ============================================================================

read_db $::env(SCAN_ODB)

# Cells with no logic stay out of the netlist
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler|sg13g2_fill|sg13g2_decap)} $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
