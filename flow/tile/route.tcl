# Tile detailed route
source $::env(FLOW_DIR)/common/platform.tcl

load_stage $::env(IN_DB)
set_routing_layers -signal Metal2-Metal5

# route on the global guides
set drc_report $::env(REPORTS)/8_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# A diode beside the violating gate alone moved the violation to the next gate of
# the same long net after rerouting, so each violating net gets a diode beside
# every gate, and is routed again from new guides.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set antenna_report $::env(REPORTS)/8_route_antennas.rpt
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set block [ord::get_db_block]
for {set round 1} {$round <= 2} {incr round} {
  if {[check_antennas -report_file $antenna_report] == 0} break
  set handle [open $antenna_report]
  set violations [read $handle]
  close $handle

  # add the diodes and free the nets' wiring
  global_route -start_incremental
  set diodes 0
  foreach {match name} [regexp -all -inline -line {^Net: (\S+)} $violations] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode_master} continue
      set diode [odb::dbInst_create $block $diode_master gate_diode_${round}_$diodes]
      [$diode findITerm A] connect $net
      set box [[$iterm getInst] getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      incr diodes
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "antenna: round $round, $diodes diodes"
  global_connect

  # Lock the routed cells while the diodes are legalized, so that only the diodes move
  # and no existing wiring loses its pin.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match gate_diode_${round}_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}

# stop on router markers, antennas or open nets
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $::env(REPORTS)/8_route_antennas.rpt]
puts "route: $markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
  write_db [file rootname $::env(OUT_DB)]_error.odb
  error "routing left $markers markers and $antennas antenna violations"
}
check_placement -verbose

write_db $::env(OUT_DB)
