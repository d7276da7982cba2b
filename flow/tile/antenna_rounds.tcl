# Antenna repair on a routed tile

# A diode beside the violating gate alone moved the violation to the next gate of
# the same long net after rerouting, so each violating net gets a diode beside
# every gate, and is routed again from new guides. Each diode goes to its pin,
# not to the cell's corner, since an SRAM's corner lies hundreds of microns away.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set antenna_report $::env(REPORTS)/[file rootname [file tail $::env(OUT_DB)]]_antennas.rpt
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $antenna_report] == 0} break
  set handle [open $antenna_report]
  set violations [read $handle]
  close $handle

  # add the diodes and free the nets' wiring
  global_route -start_incremental
  set prefix diode_[file rootname [file tail $::env(OUT_DB)]]_${round}
  set diodes 0
  foreach {match name} [regexp -all -inline -line {^Net: (\S+)} $violations] {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode_master} continue
      set diode [odb::dbInst_create $block $diode_master ${prefix}_$diodes]
      [$diode findITerm A] connect $net
      set box [$iterm getBBox]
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
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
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
set antennas [check_antennas -report_file $antenna_report]
puts "antenna: $markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
  write_db [file rootname $::env(OUT_DB)]_error.odb
  error "routing left $markers markers and $antennas antenna violations"
}
check_placement -verbose
