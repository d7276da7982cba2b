# Chip netlist and estimated parasitics

source $::env(FLOW_DIR)/common/platform.tcl

# Load the database with its views
read_libs
read_db $::env(IN_DB)
set_parasitics

# Estimate from the global route where the database holds one, else from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    set routed 1
    break
  }
}
if {$routed} {
  estimate_parasitics -global_routing -spef_file $::env(OUT_SPEF)
  set source "global route of $::env(IN_DB)"
} else {
  estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
  set source "placement of $::env(IN_DB)"
}

# Leave out cells without a timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)

# Record what the estimate comes from, for the timing reports
set handle [open $::env(OUT_SPEF).source w]
puts $handle $source
close $handle
puts "chip estimate: netlist $::env(OUT_NETLIST), parasitics $::env(OUT_SPEF) from the $source"
