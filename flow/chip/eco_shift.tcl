# Chip shift-mode hold repair on the routed wiring

source flow/chip/setup.tcl

# Time the repaired chip in shift on its extracted wiring at both corners
load_chip_stage $build/9_eco.odb
set ::clock_tree_built 1
read_constraints $::env(CHIP_SHIFT_SDC)
set_propagated_clock [all_clocks]
add_tile_hold_margin
foreach corner {slow fast} {
    read_corner_spef $build/9_eco.spef $corner [list -corner $corner]
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
report_worst_slack -min -digits 3

# Record every instance and every net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Repair hold at both corners
# The tester releases rst_n in shift with no hold allowance, and its chain of some thirty
# hold buffers to the registers' reset pins came out of detailed routing 0.04 ns short at
# the slow corner.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental
repair_timing -hold -hold_margin 0.03 -verbose

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {2000 500}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Free the wiring of every net whose pins changed or that reaches a resized or moved
# cell, and route them again
set changed [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed] nets rerouted in shift"
global_route -end_incremental
set stage 9_eco_shift
set drc_report $::env(REPORTS)/9_eco_shift_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Repair antennas, check and write
source flow/chip/finish_route.tcl
