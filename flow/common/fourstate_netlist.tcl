# Chip netlist for simulation
read_db $::env(IN_DB)

# drop the bond pads, which have no simulation model
set bondpads {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match bondpad* [$cell getName]]} {
      lappend bondpads [$cell getName]
    }
  }
}
write_verilog -remove_cells $bondpads $::env(OUT_NETLIST)
