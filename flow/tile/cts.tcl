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

# build the tree from the clock port only
# Liberty's fanout limit of 8 binds the clock too, so leaf clusters hold at most 8 sinks.
# Each clock gate is a sink of this tree and drives its five flops directly, so the
# gated nets are left out; a tree of their own put buffers behind every gate.
# The tree builder takes the gates for macros, so they are clustered like registers.
set root_net [[[ord::get_db_block] findBTerm clk] getNet]
puts "clock tree: root net [$root_net getName]"
clock_tree_synthesis -clk_nets [$root_net getName] -buf_list $buffers -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -macro_clustering_size 8 \
  -macro_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

# Find a clock pin's arrival at the first corner
proc pin_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [lindex [dict get $arrivals clk_core] 1]]
}

proc mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Sort the flops by what drives their clock
set gated_pins {}
set free_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_s?dfrbpq} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set driver [lsearch -inline -not [lmap iterm [[$clock_pin getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : ""}}] {}]
  if {[string match *slgcp* [$driver getName]]} {
    lappend gated_pins $clock_pin
  } else {
    lappend free_pins $clock_pin
  }
}
puts "clock tree: [llength $gated_pins] gated and [llength $free_pins] free flops"

# Report the gated flops' lag
# The tree balances each gate's clock pin against the free flops, so the gated flops
# come one gate delay later; paths from free flops into gated ones are short for hold.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gap [expr {[mean_arrival $gated_pins] - [mean_arrival $free_pins]}]
puts [format "clock tree: gated flops %.3f ns after the free ones at the slow corner" $gap]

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
