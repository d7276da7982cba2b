# Scan flop swap
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan_chains.tcl

load_stage $::env(IN_DB)

# swap before the power grid
# OpenROAD's own scan_replace crashes on this kit after the grid is built.
swap_scan_flops scan_en

write_db $::env(OUT_DB)
