# Constraints of one mode, written with the mode resolved
source $::env(FLOW_DIR)/common/platform.tcl

load_stage $::env(IN_DB)
set ::TIMING_MODE $::env(MODE)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_constraints $sdc }
write_sdc -no_timestamp $::env(OUT_SDC)
puts "sdc: wrote $::env(MODE) constraints of [[ord::get_db_block] getName] to $::env(OUT_SDC)"
