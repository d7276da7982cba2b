# Chip repair on the routed wiring

source flow/chip/setup.tcl
source flow/chip/eco_common.tcl

# Time the routed chip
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
eco_record

# Split clock nets over fanout 8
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

# Repair design rules and timing
# The repair times the nets it changes by estimate, and one delay-unit path that it left
# within 0.05 ns came out 0.052 ns short once rerouted, through wires of 0.73 and 0.76 ns
# slew. Wires from 0.6 ns on are buffered, and setup is repaired with 0.15 ns of margin.
eco_start
buffer_slew_violators sg13g2_buf_4
buffer_slow_path_wires 0.1 0.6 sg13g2_buf_4

# Buffer from buf_4 up
# repair_design sizes its buffers by wire load models here, and a buf_2 in the reset tree
# drove 0.36 pF of routed wire, so the clock gate after it missed setup by 0.492 ns.
set_dont_use [get_lib_cells */sg13g2_buf_2]
repair_design
unset_dont_use [get_lib_cells */sg13g2_buf_2]
repair_timing -setup -setup_margin 0.15 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
eco_legalize

# Reroute, repair antennas and write
set stage 9_eco
set drc_report $::env(REPORTS)/9_eco_drc.rpt
eco_reroute $drc_report
source flow/chip/finish_route.tcl
