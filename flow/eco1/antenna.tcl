# Chip ECO 1: antenna repair with diodes alone

source flow/chip/setup.tcl
source flow/eco1/common.tcl

load_chip_stage $::env(IN_DB)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set stage $::env(STAGE)
set touched [dict create]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set report $::env(REPORTS)/$stage.txt
file delete $report

# Add diodes beside the violating inputs and route their nets again
# No release cell moves: each diode goes to the free sites nearest its pin, and a
# partition's input is left alone, since the tile has its own diodes.
set antenna_report $::env(REPORTS)/${stage}_antennas.rpt
set drc_report $::env(REPORTS)/${stage}_drc.rpt
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $antenna_report]
    puts "antenna: $antennas violations before round $round"
    if {$antennas == 0} break
    set handle [open $antenna_report]
    set violations [read $handle]
    close $handle
    global_route -start_incremental
    set targets {}
    foreach {match name} [regexp -all -inline -line {^Net: (\S+)} $violations] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode_master} continue
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            set diode [odb::dbInst_create $block $diode_master $::eco_prefix\_diode_$diodes]
            incr diodes
            [$diode findITerm A] connect $net
            lassign [$iterm getAvgXY] found x y
            lappend targets [$diode getName] $x $y
        }
        odb::dbWire_destroy [$net getWire]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        touch $net
    }
    place_new_cells $targets $report
    global_route -end_incremental
    route_rounds $drc_report [eco_cell_names] $report $::mend_rounds
}

# Stop on router markers or antenna violations
set markers [router_markers $drc_report]
set antennas [check_antennas -report_file $antenna_report]
puts "antenna: $diodes diodes added, $markers router markers, $antennas antenna violations"
check_placement -verbose
if {$markers || $antennas} {
    write_db $::env(CHIP_BUILD)/${stage}_error.odb
    stop "antenna repair left $markers markers and $antennas violations"
}
write_touched $::env(REPORTS)/${stage}_nets.txt
write_db $::env(OUT_DB)
count_removed $::env(OUT_DB) $stage
