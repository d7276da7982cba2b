# Tile extraction
source $::env(FLOW_DIR)/common/platform.tcl

load_stage $::env(IN_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
