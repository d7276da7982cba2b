# Chip power grid

source flow/chip/setup.tcl

load_chip_stage $build/2_scan.odb

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The ring is 10 um a net on both top metals, which the pad count assumes.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 10.0 -spacings 2.0 -core_offsets 4.5 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 50.0 -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Land TopMetal2 on the tiles' pins
define_pdn_grid -name tiles -macro -cells xcor_tile -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 pins with Metal5
define_pdn_grid -name srams -macro -cells $::env(MACROS) -grid_over_boundary \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# Drop TopMetal2 straps crowding a wide strap
# pdngen narrows the strap in each channel between the tiles, and one came 4.54 um from
# an 8 um strap, against the 5 um of TM2.bR. Such a strap goes with its vias.
proc drop_crowded_top_straps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set wide [expr {2.5 * $dbu}]
    set space [expr {5.0 * $dbu}]
    set run [expr {50.0 * $dbu}]
    set width [expr {8.0 * $dbu}]
    set lines {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend lines [list $name $box]
                }
            }
        }
    }
    set dropped 0
    foreach line $lines {
        lassign $line net box
        set horizontal [expr {[$box getDX] >= [$box getDY]}]
        set own [expr {$horizontal ? [$box getDY] : [$box getDX]}]
        if {$own >= $width} continue
        foreach other $lines {
            set neighbour [lindex $other 1]
            if {$neighbour eq $box} continue
            if {$horizontal} {
                set overlap [expr {min([$box xMax], [$neighbour xMax]) - max([$box xMin], [$neighbour xMin])}]
                set gap [expr {max([$neighbour yMin] - [$box yMax], [$box yMin] - [$neighbour yMax])}]
                set other_width [$neighbour getDY]
            } else {
                set overlap [expr {min([$box yMax], [$neighbour yMax]) - max([$box yMin], [$neighbour yMin])}]
                set gap [expr {max([$neighbour xMin] - [$box xMax], [$box xMin] - [$neighbour xMax])}]
                set other_width [$neighbour getDX]
            }
            if {$gap <= 0 || $gap >= $space || $overlap <= $run} continue
            if {$own <= $wide && $other_width <= $wide} continue
            set vias 0
            foreach swire [[$block findNet $net] getSWires] {
                foreach via [$swire getWires] {
                    if {![$via isVia] || [$via xMin] < [$box xMin] || [$via xMax] > [$box xMax]
                        || [$via yMin] < [$box yMin] || [$via yMax] > [$box yMax]} continue
                    set master [$via getBlockVia]
                    set top [expr {$master ne "NULL" ? [[$master getTopLayer] getName] : [[[$via getTechVia] getTopLayer] getName]}]
                    if {$top eq "TopMetal2"} {
                        odb::dbSBox_destroy $via
                        incr vias
                    }
                }
            }
            puts [format "pdn: dropped a %.2f um %s strap on TopMetal2 at (%.2f %.2f %.2f %.2f) with %d vias, %.2f um from a %.2f um strap" \
                [expr {double($own) / $dbu}] $net [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $vias \
                [expr {double($gap) / $dbu}] [expr {double($other_width) / $dbu}]]
            odb::dbSBox_destroy $box
            incr dropped
            break
        }
    }
    puts "pdn: $dropped TopMetal2 straps dropped for spacing"
}
drop_crowded_top_straps

# Check the grid
foreach net {VDD VSS} {
    tee -variable messages -quiet [list check_power_grid -net $net]
    puts $messages
    if {[regexp -nocase {unconnected|not connected|disconnected|floating} $messages]} {
        stop "$net grid has unconnected parts"
    }
}

# Check that every supply pin has its net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            stop "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

write_db $build/3_pdn.odb
