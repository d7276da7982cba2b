# Tile hold repair on extracted wiring
source $::env(FLOW_DIR)/common/platform.tcl

load_stage $::env(IN_DB)
set ::TIMING_MODE flow
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal Metal2-Metal5
foreach corner [env_or CORNERS slow] {
  read_corner_spef $::env(SPEF) $corner [list -corner $corner]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# note the cells and their masters before repair
set block [ord::get_db_block]
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# The SRAM's data hold time grows as the input slew sharpens, and the placement
# estimates gave its pins slow edges, so hold is repaired again on the routed wiring.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# The rd_data registers drive long wires over the capacitance limit once extracted, so
# electrical limits are repaired too. The 35 % margin covers a rerouted net that grew
# from 218 to 276 fF against 300.
repair_design -cap_margin 35 -slew_margin 20 -max_utilization 70 -verbose
# keep the nets with antenna diodes as routed during hold repair
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set protected 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $diode_master} continue
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    incr protected
  }
}
puts "hold: $protected nets with diodes kept"

repair_timing -hold -hold_margin [env_or HOLD_MARGIN 0.1] -max_utilization 70 -verbose

# legalize the new buffers alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "hold: [llength $changed] cells added or resized"

# reroute the nets at changed cells
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets { odb::dbWire_destroy [$net getWire] }
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "hold: [dict size $nets] wires freed, $unrouted signal nets to route"
global_connect
global_route -end_incremental
set drc_report $::env(REPORTS)/8_hold_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# repair antennas, then release the kept nets
source $::env(FLOW_DIR)/tile/finish_route.tcl
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}

write_db $::env(OUT_DB)
