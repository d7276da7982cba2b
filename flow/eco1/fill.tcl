# Chip ECO 1: fill of the gaps beside the new cells

source flow/chip/setup.tcl

load_chip_stage $::env(IN_DB)

# Fill the free sites without decaps
# Only the gaps left beside the new cells are free, and their fill takes a name of its own.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement -prefix ECO1_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
puts "fill: [expr {[llength [$block getInsts]] - $before}] fill cells added in the gaps"
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
count_removed $::env(OUT_DB) eco1_fill
