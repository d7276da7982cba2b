# Chip fill

source flow/chip/setup.tcl

load_chip_stage $build/9_eco_shift.odb

# Fill the rows without decaps
# Decap cells added after routing can break spacing to the wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/10_fill.odb
count_removed $build/10_fill.odb fill
