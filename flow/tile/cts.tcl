# Tile clock tree
source $::env(FLOW_DIR)/common/platform.tcl

load_stage $::env(IN_DB)
set ::TIMING_MODE flow
read_constraints $::env(SDC)
set_routing_layers -signal Metal2-Metal5

# take the tree's buffers from the approved list
set handle [open $::env(APPROVED)]
set buffers [lsearch -all -inline -regexp [split [read $handle] "\n"] {^sg13g2_buf_[0-9]+$}]
close $handle
puts "clock tree: buffers $buffers"

# build the tree
# Liberty's fanout limit of 8 binds the clock too, so leaf clusters hold at most 8 sinks.
clock_tree_synthesis -buf_list $buffers -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

# read the constraints again
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair setup, then hold with margin
repair_timing -setup -repair_tns 100 -max_utilization 70 -verbose
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 0.08] -max_utilization 70 -verbose

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_constraints

# report timing and utilization
estimate_parasitics -placement
report_setup $::env(REPORTS)/6_cts_setup.rpt
report_utilization $::env(REPORTS)/6_cts_utilization.txt

write_db $::env(OUT_DB)
