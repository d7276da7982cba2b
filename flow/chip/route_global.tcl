# Chip global route after the clock tree

source flow/chip/setup.tcl

load_chip_stage $build/7_repair.odb
set ::clock_tree_built 1
read_constraints $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
add_tile_hold_margin
set block [ord::get_db_block]

# Add diodes at the tile boundary
# The tile's abstract has no antenna values, so wires across its edge can break the rule
# in the GDS while check_antennas passes.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    upvar diode_master diode_master diodes diodes block block
    set diode [odb::dbInst_create $block $diode_master tile_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "xcor_tile"} continue
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[[$inst getMaster] isBlock] || [$inst getMaster] eq $diode_master} continue
                lassign [$inst getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "antenna: $diodes diodes beside the tiles' pins and the gates they drive"
global_connect
detailed_placement -max_displacement {2000 500}
check_placement -verbose

# Route signals up to TopMetal1
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

tee -variable messages [list global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS)/8_groute_congestion.rpt]
set handle [open $::env(REPORTS)/8_groute_usage.txt w]
puts $handle $messages
close $handle
set totals [regexp -all -line -inline {^Total\s+\d+\s+\d+\s+\S+\s+(\d+) / +(\d+) / +(\d+)} $messages]
if {[llength $totals] == 0} {
    stop "no congestion report from the router"
}
lassign [lrange $totals end-2 end] horizontal vertical overflow
puts "overflow: $overflow (horizontal $horizontal, vertical $vertical)"
if {$overflow > 0} {
    stop "global route overflows by $overflow"
}

# Repair again and reroute
# Antennas wait for the routed wires, since repair_antennas ran 11 minutes on the guides
# without finishing. The margins cover the single-corner sessions' parasitics, up to 0.4 ns
# of setup and 75 ps of hold, and pad input buffers can land below the core.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.4 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement -max_displacement {2000 500}
global_route -end_incremental
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_setup $::env(REPORTS)/8_groute_setup.rpt
report_worst_slack -min -digits 3

write_db $build/8_groute_func.odb
