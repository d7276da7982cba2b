# Chip shift-mode hold repair on the routed wiring

source flow/chip/setup.tcl
source flow/chip/eco_common.tcl

# Time the repaired chip in shift
load_chip_stage $build/9_eco_size.odb
set ::clock_tree_built 1
read_constraints $::env(CHIP_SHIFT_SDC)
set_propagated_clock [all_clocks]
add_tile_hold_margin
foreach corner {slow fast} {
    read_corner_spef $build/9_eco_size.spef $corner [list -corner $corner]
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
report_worst_slack -min -digits 3
eco_record

# Repair hold at both corners
# The tester releases rst_n in shift with no hold allowance, and its hold buffer chain came
# out of detailed routing 0.04 ns short.
eco_start
repair_timing -hold -hold_margin 0.03 -verbose
eco_legalize

# Reroute, repair antennas and write
set stage 9_eco_shift
set drc_report $::env(REPORTS)/9_eco_shift_drc.rpt
eco_reroute $drc_report
source flow/chip/finish_route.tcl
