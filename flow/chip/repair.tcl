# Chip timing repair after the clock tree

source flow/chip/setup.tcl

load_chip_stage $build/6_cts.odb

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_constraints $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
add_tile_hold_margin
check_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup, then hold at both corners
# The 50 ps hold margin is for global routing and the router's detours.
repair_timing -setup -repair_tns 100 -setup_margin 0.2 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Write for the shift repair
write_db $build/7_repair_func.odb
