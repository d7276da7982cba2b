# Tile targets
source $::env(FLOW_DIR)/tile/settings.tcl

# utilization window for the trial placements
set utilization_window {50 62}

# pin sides, first matching pattern wins, and pin layers
set pin_sides {{scan_out\[*\]} east * west}
set signal_pin_layers {Metal2 Metal4}
set supply_pin_layer TopMetal1

# SRAM pair at the east edge, the lower one mirrored
set macro_columns {{RM_IHPSG13_* east {MX R0} {}}}

# scan chains
set chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set chain_balance 1.0
set first_stage_pattern *meta*

# routing layers
set top_signal_layer Metal5
set routing_settings [dict create flow/tile/settings.tcl $signal_layers]

# Metal5 straps over the cell rows
# A row counts as covered by the straps whose centre lies within one strap pitch of its own.
set grid_straps {layer Metal5 nets {VDD VSS} min_width 1.0 max_gap 37.8}
