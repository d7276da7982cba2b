# Chip placement

source flow/chip/setup.tcl

source flow/common/scan_chains.tcl

load_chip_stage $build/3_pdn.odb
read_constraints $::env(CHIP_SDC)

# Leave port-to-pad nets alone
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] eq "SIGNAL"} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# Set the routing layers
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Split the tie cells
# Synthesis leaves one tie-high and one tie-low cell for the whole chip.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Keep synchronizer stages joined
# Timing-driven placement buffered the net between two stages, and the stitcher then
# found no second stage for the first. The nets are freed while the chains are stitched.
set sync_nets {}
foreach inst [$block getInsts] {
    if {[string match *.meta_reg [$inst getName]]} {
        lappend sync_nets [[$inst findITerm Q] getNet]
    }
}
foreach net $sync_nets {
    $net setDoNotTouch 1
}

# Hold the sample reset synchronizer south
# Pulled north by rst_n, it stretched the sample clock tree to 2.2 to 2.8 ns of latency and
# about ten hold buffers on each input. A region made the placer diverge, so it is locked.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set sample_reset {}
foreach inst [$block getInsts] {
    if {[string match u_resets.u_sample_reset.* [$inst getName]]} {
        $inst setLocation [expr {[$core xMin] + 200 * $dbu}] [expr {[$core yMin] + 40 * $dbu}]
        $inst setPlacementStatus LOCKED
        lappend sample_reset $inst
    }
}
if {[llength $sample_reset] < 2} {
    stop "no sample reset synchronizer found"
}

# Place globally
global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1
foreach inst $sample_reset {
    $inst setPlacementStatus PLACED
}

# Stitch the top chain segments
# Chain k runs through a band segment into chain k mod 2 of tile k/2. The segments are
# cut by height, south first, so each ends beside its own tile.
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set tile [$block findInst u_tile[expr {$chain / 2}]]
    set tile_in [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set tile_out [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set in_net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
    $tile_in disconnect
    set segment_net [odb::dbNet_create $block scan_segment_$chain]
    $tile_in connect $segment_net
    lappend chains [list $in_net $segment_net "scan_in\[$chain\] -> u_tile[expr {$chain / 2}]/scan_in\[[expr {$chain % 2}]\]"]

    # Drive the scan_out pad from the tile in place of its tie
    set pad_net [[[$block findInst u_pad_scan_out_$chain] findITerm c2p] getNet]
    foreach iterm [$pad_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
    }
    $tile_out disconnect
    $tile_out connect $pad_net
}
foreach net $sync_nets {
    $net setDoNotTouch 0
}
set report [stitch_chains_on $chains *.meta_reg 60.0]
foreach net $sync_nets {
    $net setDoNotTouch 1
}
set handle [open $::env(REPORTS)/4_scan_chains.txt w]
puts $handle [join $report "\n"]
close $handle
check_constraints

# Buffer the SRAM inputs
# Long wires took the inputs past the SRAM's 0.595 ns slew limit, and their diodes landed
# outside the halo, so each pin gets a buffer at the halo's edge. Tied pins are skipped.
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        if {[string match *_CLK [[$iterm getMTerm] getName]]} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue
        lassign [$iterm getAvgXY] found x y
        set step [expr {12 * $dbu}]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $step : [$box yMax] + $step}]
        set name sram_input_$sram_buffers
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_out
        set_dont_touch [get_cells $name]
        incr sram_buffers
    }
}
puts "sram inputs: $sram_buffers buffered"

# Repair slew, capacitance and fanout
# The mode pins are freed first, since the repair skips a net held by case analysis and
# left scan_en's 8,400 loads on its pad.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup with a margin
# Global routing added 0.8 ns to the delay banks' read-address paths, so the margin is 0.5 ns.
repair_timing -setup -setup_margin 0.5

# Legalize
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_setup $::env(REPORTS)/4_place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $::env(REPORTS)/4_place_hold.rpt
report_worst_slack -min -digits 3
report_band_utilization $::env(REPORTS)/4_place_band.txt

write_db $build/4_place.odb
count_removed $build/4_place.odb place
