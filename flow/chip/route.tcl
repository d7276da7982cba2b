# Chip detailed route

source flow/chip/setup.tcl

# Load the global route
# ROUTE_FROM resumes from a routed database with antenna violations.
set start [env_or ROUTE_FROM $build/8_groute.odb]
load_chip_stage $start
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]

# Route on the global guides
set stage 9_route
set drc_report $::env(REPORTS)/9_route_drc.rpt
if {$start eq "$build/8_groute.odb"} {
    detailed_route -output_drc $drc_report -verbose 1
} else {
    puts "route: resuming from $start"
}

# Repair antennas and write
source flow/chip/finish_route.tcl
