# Tile placement
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/common/scan_chains.tcl

load_stage $::env(IN_DB)

# Leave the scan enable free, so that repair buffers it: under the functional case
# analysis it is a constant and keeps its fanout of every flop.
set ::TIMING_MODE flow
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers

# place globally, timing-driven with GPL_TIMING_DRIVEN=1
set timing_driven [expr {[env_or GPL_TIMING_DRIVEN 0] ? "-timing_driven" : ""}]
global_placement -density [env_or PLACE_DENSITY 0.60] -skip_io {*}$timing_driven

# stitch scan chains by location
set chains [stitch_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}} *.meta_reg 30.0]
set handle [open $::env(REPORTS)/5_scan_chains.txt w]
puts $handle [join $chains "\n"]
close $handle

# buffer every port, so that each port pin meets one buffer
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# spread tie cells and repair slew, capacitance and fanout
repair_tie_fanout -separation 5.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5.0 sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design

# repair setup on placed wires
report_worst_slack -max -digits 3
repair_timing -setup -repair_tns 100 -max_utilization 70

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_constraints

# report timing and utilization
estimate_parasitics -placement
report_setup $::env(REPORTS)/5_place_setup.rpt
report_utilization $::env(REPORTS)/5_place_utilization.txt

write_db $::env(OUT_DB)
