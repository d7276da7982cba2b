# Chip antenna rounds and routed checkpoint
# Sourced by the route and ECO stages with block, build, stage and drc_report set.

# Give each net that still breaks the antenna rule a diode beside every gate, and route it again
# A diode beside the violating gate alone moved the violation to the next gate of the
# same net after rerouting. An SRAM's input gets its diode at the pin, and a tile's
# input has its own from global routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set antenna_report $::env(REPORTS)/${stage}_antennas.rpt
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
for {set round 1} {$round <= 4} {incr round} {
    set antennas [check_antennas -report_file $antenna_report]
    puts "antenna: $antennas violations before round $round"
    if {$antennas == 0} break
    set handle [open $antenna_report]
    set violations [read $handle]
    close $handle

    # Add the diodes and free the nets' wiring
    global_route -start_incremental
    set batch $round
    while {[$block findInst route_diode_${batch}_0] ne "NULL"} {
        incr batch
    }
    set prefix route_diode_${batch}
    set diodes 0
    foreach {match name} [regexp -all -inline -line {^Net: (\S+)} $violations] {
        set net [$block findNet $name]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode_master} continue
            if {[[[$iterm getInst] getMaster] getName] eq "xcor_tile"} continue
            set diode [odb::dbInst_create $block $diode_master ${prefix}_$diodes]
            [$diode findITerm A] connect $net
            lassign [$iterm getAvgXY] found x y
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
    detailed_route -output_drc $drc_report -verbose 1
}

# Stop on router markers or antenna violations
set markers 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set antennas [check_antennas -report_file $antenna_report]
puts "route: $markers router markers, $antennas antenna violations"
check_placement -verbose
if {$markers || $antennas} {
    write_db $build/${stage}_error.odb
    stop "routing left $markers markers and $antennas antenna violations"
}

# Write the database, then extract once for the timing sessions of each corner
# Extraction drops the router's patches from the session's wires, so it comes last.
write_db $build/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef
count_removed $build/$stage.odb $stage
