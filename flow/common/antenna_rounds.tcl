# Antenna diode rounds

# Repair antennas, and return the router markers and violations left
# A diode beside the violating gate alone moved the violation to the next gate of the same
# net after rerouting, so every input on a violating net gets a diode and the net is routed
# again. Each diode goes to its pin, since an SRAM's corner lies hundreds of microns away.
proc antenna_rounds {args} {
  array set option {-skip_master "" -new_batch 0 -diode_at corner -verbose 0}
  array set option $args
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment $option(-top_layers) 0.15
  set antenna_report $::env(REPORTS)/$option(-stage)_antennas.rpt
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set block [ord::get_db_block]
  for {set round 1} {$round <= $option(-rounds)} {incr round} {
    set antennas [check_antennas -report_file $antenna_report]
    if {$option(-verbose)} {
      puts "antenna: $antennas violations before round $round"
    }
    if {$antennas == 0} break
    set handle [open $antenna_report]
    set violations [read $handle]
    close $handle

    # Add the diodes and free the nets' wiring
    # With -new_batch the names skip the batches that an earlier stage added.
    global_route -start_incremental
    set batch $round
    if {$option(-new_batch)} {
      while {[$block findInst $option(-prefix)_${batch}_0] ne "NULL"} {
        incr batch
      }
    }
    set prefix $option(-prefix)_$batch
    set diodes 0
    foreach {match name} [regexp -all -inline -line {^Net: (\S+)} $violations] {
      set net [$block findNet $name]
      $net setDoNotTouch 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode_master} continue
        if {$option(-skip_master) ne "" && [[[$iterm getInst] getMaster] getName] eq $option(-skip_master)} continue
        set diode [odb::dbInst_create $block $diode_master ${prefix}_$diodes]
        [$diode findITerm A] connect $net
        if {$option(-diode_at) eq "center"} {
          lassign [$iterm getAvgXY] found x y
        } else {
          set box [$iterm getBBox]
          set x [$box xMin]
          set y [$box yMin]
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
      }
      odb::dbWire_destroy [$net getWire]
    }
    puts "antenna: round $round, $diodes diodes"
    global_connect

    # Lock the routed cells while the diodes are legalized, so that no wire loses its pin
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $option(-drc_report) -verbose 1
  }

  # Count router markers and antenna violations
  set markers 0
  if {[file exists $option(-drc_report)]} {
    set handle [open $option(-drc_report)]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  set antennas [check_antennas -report_file $antenna_report]
  return [list $markers $antennas]
}
