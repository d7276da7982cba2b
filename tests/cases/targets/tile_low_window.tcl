# Tile targets with a utilization window that no passing tile meets
source $::env(FLOW_DIR)/tile/targets.tcl
set utilization_window {30 40}
