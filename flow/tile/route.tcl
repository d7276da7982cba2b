# Tile detailed route
source $::env(FLOW_DIR)/common/platform.tcl

load_stage $::env(IN_DB)
set_routing_layers -signal Metal2-Metal5

# route on the global guides
set drc_report $::env(REPORTS)/8_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# repair antennas, and stop on router markers or antenna violations
source $::env(FLOW_DIR)/tile/finish_route.tcl

write_db $::env(OUT_DB)
