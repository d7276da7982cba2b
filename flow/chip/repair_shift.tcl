# Chip hold repair in shift

source flow/chip/setup.tcl

load_chip_stage $build/7_repair_func.odb

# Read the shift constraints with the tree built
set ::clock_tree_built 1
read_constraints $::env(CHIP_SHIFT_SDC)
set_propagated_clock [all_clocks]
add_tile_hold_margin
estimate_parasitics -placement
report_worst_slack -min -digits 3

# Repair hold at both corners
# Shift times the three trees as one clock with no hold allowance at the ports, so the
# scan links, the rst_n release and the sample inputs need repair that func leaves out.
repair_timing -hold -hold_margin 0.05 -verbose

# Legalize
# Sample input buffers land beside their pads below the core, beyond the default reach.
detailed_placement -max_displacement {2000 500}
optimize_mirroring
check_placement -verbose

# Report shift hold
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_band_utilization $::env(REPORTS)/7_repair_band.txt

write_db $build/7_repair.odb
count_removed $build/7_repair.odb repair
