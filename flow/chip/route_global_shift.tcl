# Chip hold repair in shift on the global route

source flow/chip/setup.tcl

load_chip_stage $build/8_groute_func.odb
set ::clock_tree_built 1
read_constraints $::env(CHIP_SHIFT_SDC)
set_propagated_clock [all_clocks]
add_tile_hold_margin

# Route again as in func
# The router's wires stay in its own session.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
tee -variable messages [list global_route -congestion_iterations 30 -allow_congestion -verbose]
set totals [regexp -all -line -inline {^Total\s+\d+\s+\d+\s+\S+\s+(\d+) / +(\d+) / +(\d+)} $messages]
lassign [lrange $totals end-2 end] horizontal vertical overflow
puts "overflow: $overflow (horizontal $horizontal, vertical $vertical)"
if {![llength $totals] || $overflow > 0} {
    stop "global route overflows by $overflow"
}

# Repair shift hold and reroute
# The margin is small because each buffer reroutes its nets, and 0.08 ns took in thousands
# of endpoints and ran over half an hour. Pad input buffers can land below the core.
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
global_route -start_incremental
repair_timing -hold -hold_margin 0.02 -verbose
detailed_placement -max_displacement {2000 500}
global_route -end_incremental
check_placement -verbose

# Report and keep the parasitics
estimate_parasitics -global_routing -spef_file $build/8_groute.spef
report_worst_slack -min -digits 3
report_band_utilization $::env(REPORTS)/8_groute_band.txt

write_db $build/8_groute.odb
write_guides $build/8_groute.guide
count_removed $build/8_groute.odb groute_tree
