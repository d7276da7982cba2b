# Chip setup repair by sizing on the routed wiring

source flow/chip/setup.tcl
source flow/chip/eco_common.tcl

# Time the repaired chip in func
load_chip_stage $build/9_eco.odb
set ::clock_tree_built 1
read_constraints $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
add_tile_hold_margin
foreach corner {slow fast} {
    read_corner_spef $build/9_eco.spef $corner [list -corner $corner]
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
eco_record

# Buffer the limit violators that the first ECO's reroute left, and size cells on paths
# short of setup
# The first ECO times its new buffers by estimate until they are routed, and one of its
# rounds left a delay-unit path 0.63 ns slower than routed, 0.052 ns short. Here cells are
# only sized, on extracted wiring, so that every net keeps its route.
eco_start
buffer_slew_violators sg13g2_buf_4
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.03 -verbose
eco_legalize

# Reroute, repair antennas and write
set stage 9_eco_size
set drc_report $::env(REPORTS)/9_eco_size_drc.rpt
eco_reroute $drc_report
source flow/chip/finish_route.tcl
