# Chip global route

source flow/chip/setup.tcl

load_chip_stage $build/4_place.odb
read_constraints $::env(CHIP_SDC)

# Route signals up to TopMetal1
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Route, keeping any overflow for the map
tee -variable messages [list global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS)/5_groute_congestion.rpt]

# Record the congestion
set handle [open $::env(REPORTS)/5_groute_usage.txt w]
puts $handle $messages
close $handle
gui::dump_heatmap Routing $::env(REPORTS)/5_groute_congestion.csv
set totals [regexp -all -line -inline {^Total\s+\d+\s+\d+\s+\S+\s+(\d+) / +(\d+) / +(\d+)} $messages]
if {[llength $totals] == 0} {
    stop "no congestion report from the router"
}
lassign [lrange $totals end-2 end] horizontal vertical overflow
puts "overflow: $overflow (horizontal $horizontal, vertical $vertical)"

# Report
estimate_parasitics -global_routing
report_setup $::env(REPORTS)/5_groute_setup.rpt
report_band_utilization $::env(REPORTS)/5_groute_band.txt

write_db $build/5_groute.odb
count_removed $build/5_groute.odb groute
