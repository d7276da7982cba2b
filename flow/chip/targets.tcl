# Chip targets

# band utilization, the band being the core west of the tile column
set utilization_window {45 65}
set partition_master xcor_tile

# Keep-outs are the SRAM and tile halos that the floorplan writes as placement
# blockages, so no halo is set here.

# pad sides and the forwarded clock's corner
set pad_sides {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend pad_sides "sample_in\[$bit\]" [expr {$bit < 16 ? "west" : "south"}]
}
foreach port {clk_sample} { lappend pad_sides $port south }
foreach port {clk_core rst_n spi_sck spi_cs_n spi_mosi spi_miso test_mode scan_en} { lappend pad_sides $port north }
for {set bit 0} {$bit < 8} {incr bit} {
  lappend pad_sides "scan_in\[$bit\]" north "scan_out\[$bit\]" east
}
set corner_pads {clk_sample south_west}

# tile column at the east side, SRAM pairs at the band's west edge
set macro_columns {
  {xcor_tile east {R0 MX R0 MX} 30.0}
  {RM_IHPSG13_* west {MX R0 MX R0} {}}
}

# Chain k runs through chain k mod 2 of tile k/2. Lengths count top flops only,
# because every tile holds the same two chains.
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" "u_tile[expr {$chain / 2}]/scan_in\[[expr {$chain % 2}]\]"]
}
set chain_balance 1.0
set first_stage_pattern *meta*
set unstitched_chains_allowed 1

# routing layers as every placing and routing script sets them, and those of a chip ECO's scripts
set top_signal_layer TopMetal1
proc script_signal_layers {script} {
  set handle [open $script]
  set layers ""
  regexp {set_routing_layers\s+-signal\s+(\S+)} [read $handle] -> layers
  close $handle
  return $layers
}
set routing_settings [dict create]
foreach script {place.tcl groute.tcl route_global.tcl route_global_shift.tcl route.tcl eco.tcl eco_shift.tcl} {
  dict set routing_settings flow/chip/$script [script_signal_layers $::env(FLOW_DIR)/chip/$script]
}
if {[info exists ::env(ROUTING_SCRIPTS)]} {
  foreach script $::env(ROUTING_SCRIPTS) {
    dict set routing_settings $script [script_signal_layers $script]
  }
}

# routed signal and clock wires, the pads' TopMetal2 pins left aside
set routed_layers [list Metal1 $top_signal_layer]
