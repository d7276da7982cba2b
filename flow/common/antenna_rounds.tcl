# Antenna diode rounds

# Repair antennas, and return the router markers and violations left
# A diode beside the violating gate alone moved the violation to the next gate of the same
# net after rerouting, so every input on a violating net gets a diode and the net is routed
# again. Each diode goes to its pin, since an SRAM's corner lies hundreds of microns away.
proc antenna_rounds {args} {
  array set option {-skip_master "" -new_batch 0 -diode_at corner -verbose 0 -room_from 0}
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
    set targets {}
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
        lappend targets $x $y
        incr diodes
      }
      odb::dbWire_destroy [$net getWire]
    }
    puts "antenna: round $round, $diodes diodes"
    global_connect

    # Make room beside the pins from round -room_from on
    # Where the rows around a pin are full, the legalizer puts the diode tens of microns
    # away, where its wire can climb above the violating layer and protect nothing. The
    # logic cells within 10 um of the pin are then freed to move, and their nets routed again.
    set freed [dict create]
    if {$option(-room_from) > 0 && $round >= $option(-room_from)} {
      set reach [expr {10 * [$block getDbUnitsPerMicron]}]
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
        if {[string match ${prefix}_* [$inst getName]]} continue
        set clocked 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {$clocked} continue
        lassign [$inst getLocation] inst_x inst_y
        foreach {x y} $targets {
          if {abs($inst_x - $x) < $reach && abs($inst_y - $y) < $reach} {
            dict set freed $inst 1
            break
          }
        }
      }
      foreach inst [dict keys $freed] {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
      puts "antenna: round $round, [dict size $freed] cells freed beside the diodes"
    }

    # Lock the routed cells while the diodes are legalized, so that no wire loses its pin
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]] && ![dict exists $freed $inst]} {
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
