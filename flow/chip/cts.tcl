# Chip clock tree

source flow/chip/setup.tcl

load_chip_stage $build/4_place.odb
read_constraints $::env(CHIP_SDC)
set block [ord::get_db_block]

# Take the tree's buffers from the approved list
set handle [open $::env(APPROVED)]
set buffers [lsearch -all -inline -regexp [split [read $handle] "\n"] {^sg13g2_buf_[0-9]+$}]
close $handle
puts "clock tree: buffers $buffers"

# Take the SRAMs' clock pins off the tree
# The tree builder puts every block on one macro tree. Balanced to the tiles' internal
# insertion delay, that tree would clock the SRAMs about 1.3 ns before the flops that
# feed them, so the SRAMs are hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        lappend sram_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $sram_pins] SRAM clock pins set aside"

# Build the tree
# Liberty's fanout limit of 8 binds the clock too, so leaf clusters hold at most 8 sinks
# and the trunk gets a buffer every 100 um. The tiles are sinks with the Liberty's
# clock-tree path as their insertion delay, which the builder balances against the
# register tree.
clock_tree_synthesis -buf_list $buffers -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 400 -repair_clock_nets

# Hang each SRAM's clock pins on the nearest leaf of its own tree with room for them
# A leaf is a net below the old root, reached through buffers only, that has flops among
# its loads and stays within the fanout limit of 8 with the pins added. Clock gates sit
# on the macro tree, so their nets do not count.
proc tree_leaves {root_name} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [list [$block findNet $root_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] && [[$iterm getMTerm] getName] eq "A"} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[$iterm isClocked] && [regexp {^sg13g2_s?df} $master]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

set sram_leaves {}
foreach {a_entry b_entry} $sram_pins {
    lassign $a_entry a_pin root
    set b_pin [lindex $b_entry 0]
    set sram [$a_pin getInst]
    lassign [$a_pin getAvgXY] found x y
    set best NULL
    set best_distance 1e30
    foreach net [tree_leaves $root] {
        if {[llength [$net getITerms]] + 2 > 9} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        stop "no leaf of $root with room for [$sram getName]"
    }
    $a_pin connect $best
    $b_pin connect $best
    lappend sram_leaves [$best getName]
    puts [format "clock tree: [$sram getName] on [$best getName], driver %.0f um away" \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Legalize the tree's buffers
detailed_placement
check_placement -verbose

# Report the tree at the slow corner
set ::clock_tree_built 1
read_constraints $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $::env(REPORTS)/6_cts_skew.rpt
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr clock_buffers
    }
}
puts "clock tree: $clock_buffers buffers"
report_band_utilization $::env(REPORTS)/6_cts_band.txt

write_db $build/6_cts.odb
count_removed $build/6_cts.odb cts
