# Chip repair on the routed wiring

source flow/chip/setup.tcl

# Time the routed chip on its extracted wiring at both corners
load_chip_stage $build/9_route.odb
set ::clock_tree_built 1
read_constraints $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
add_tile_hold_margin
foreach corner {slow fast} {
    read_corner_spef $build/9_route.spef $corner [list -corner $corner]
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Record every instance and every net's pins, to find what the repair changes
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

# Split clock nets over the fanout limit of 8 between their driver and a copy of it
# The tree builder gave two clock gates' roots 16 loads each.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    set source [$driver getInst]
    set copy [odb::dbInst_create $block [$source getMaster] [$source getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$source findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
        $iterm disconnect
        $iterm connect $copy_net
    }
    lassign [$source getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr split
}
puts "eco: $split clock nets split"

# Repair slew, capacitance and fanout, setup and hold at both corners
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -verbose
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
puts "eco: [dict size $changed] nets rerouted"
global_route -end_incremental
set stage 9_eco
set drc_report $::env(REPORTS)/9_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Repair antennas, check and write
source flow/chip/finish_route.tcl
