# Chip floorplan

source flow/chip/setup.tcl

read_lefs
read_libs
read_pad_libs
read_verilog $build/1_synth.v
link_design xcor_chip
read_constraints $::env(CHIP_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
# Convert database units to microns
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Measure the synthesized top
# Standard cells and SRAMs count, as in the band utilization; pads and tiles do not.
set tile_master [$db findMaster xcor_tile]
set synth_cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$master eq $tile_master} {
        continue
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master isCore]} {
        set synth_cell_area [expr {$synth_cell_area + $area}]
    }
}
puts [format "top: %.0f um2 of cells, %.0f um2 of SRAM after synthesis" $synth_cell_area $sram_area]

# Add the growth of the scan flop swap, which the next stage makes
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_df} [$master getName]]} continue
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] \
        - [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "top: %.0f um2 more for the scan flops" $scan_growth]
set synth_cell_area [expr {$synth_cell_area + $scan_growth}]

# Size the band for the placed top
# The first placement grew the cell area by 6.9 %, so 7 % is allowed. The core is square,
# so the band width w solves w * (tile width + w) = band area.
set placement_growth 1.07
set band_utilization 0.60
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set channel 30.0
set column_margin 5.0
set band_area [expr {($synth_cell_area * $placement_growth + $sram_area) / $band_utilization}]
set band_width [expr {(sqrt($tile_width * $tile_width + 4.0 * $band_area) - $tile_width) / 2.0}]
set column_height [expr {4 * $tile_height + 3 * $channel + 2 * $column_margin}]
set core_side [expr {max($column_height, $tile_width + $band_width)}]

# Size the die around the core
# Around the core lie the core ring (30 um), the I/O cells (180 um), the bond pads (70 um)
# and the seal-ring offset (70 um).
set ring_margin 30.0
set io_offset [expr {70.0 + 70.0}]
set io_length 180.0
set core_offset [expr {$io_offset + $io_length + $ring_margin}]
set die_side [expr {ceil($core_side + 2 * $core_offset)}]
puts [format "die %.1f um, core %.1f um, band %.1f um, tile %.2f x %.2f um" \
    $die_side [expr {$die_side - 2 * $core_offset}] [expr {$die_side - 2 * $core_offset - $tile_width}] \
    $tile_width $tile_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_offset $core_offset [expr {$die_side - $core_offset}] [expr {$die_side - $core_offset}]]

# Set tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "xcor_tile"} {
        lappend tiles [$inst getName]
    } elseif {[string match RM_IHPSG13_* $name]} {
        lappend srams [$inst getName]
    }
}
set tiles [lsort -dictionary $tiles]
set srams [lsort -dictionary $srams]
if {[llength $tiles] != 4 || [llength $srams] != 4} {
    stop "expected four tiles and four SRAMs, found $tiles and $srams"
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Place the tiles on the east side
# Every second tile is mirrored, so that all signal pins still face west.
set tile_x [expr {$core_right - $tile_width}]
set column_bottom [expr {round(100 * ($core_bottom + $core_top - 4 * $tile_height - 3 * $channel) / 2) / 100.0}]
set index 0
foreach name $tiles {
    set y [expr {$column_bottom + $index * ($tile_height + $channel)}]
    set orientation [expr {$index % 2 ? "MX" : "R0"}]
    place_macro -macro_name $name -location [list $tile_x $y] -orientation $orientation -exact
    incr index
}

# Place the SRAMs in facing pairs
# The lower SRAM of a pair is mirrored to face the shared pin channel. The pairs start
# 200 um up to leave the corner to the capture registers and the FIFO.
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_height [um [$sram_master getHeight]]
set sram_halo 10.0
set pin_channel 60.0
set pair_gap [expr {2 * $sram_halo}]
set sram_bottom [expr {$core_bottom + 200.0}]
set index 0
foreach name $srams {
    set pair [expr {$index / 2}]
    set upper [expr {$index % 2}]
    set y [expr {$sram_bottom + $pair * (2 * $sram_height + $pin_channel + $pair_gap)
                 + $upper * ($sram_height + $pin_channel)}]
    set orientation [expr {$upper ? "R0" : "MX"}]
    place_macro -macro_name $name -location [list $core_left $y] -orientation $orientation -exact
    incr index
}

# Check the macro placement
set grid [[$db getTech] getManufacturingGrid]
set macros [concat $tiles $srams]
foreach name $macros {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stop "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        stop "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $name} {
            continue
        }
        set other_box [[$block findInst $other] getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            stop "$name overlaps $other"
        }
    }
    $inst setPlacementStatus FIRM
    puts "macro $name [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
}

source flow/chip/pads.tcl

# Keep cells off the macro edges
# The SRAMs get 10 um all round, the tiles 5 um on their pin edge.
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list [um [$box xMin]] [expr {[um [$box yMin]] - $sram_halo}] \
        [expr {[um [$box xMax]] + $sram_halo}] [expr {[um [$box yMax]] + $sram_halo}]]
}
foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list [expr {[um [$box xMin]] - 5}] [um [$box yMin]] [um [$box xMin]] [um [$box yMax]]]
}

# Block TopMetal1 over the tiles
# The tiles carry their own grid there.
set top_metal1 [[$db getTech] findLayer TopMetal1]
foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Block the core beside the tiles
# Cells in the channels between tiles lie far from every tile pin and would only stretch nets.
set column_edges [list $core_bottom]
foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    lappend column_edges [um [$box yMin]] [um [$box yMax]]
}
lappend column_edges $core_top
foreach {low high} $column_edges {
    if {$high > $low} {
        create_blockage -region [list [expr {$tile_x - 5}] $low $core_right $high]
    }
}

# Cut rows 1 um around the macros
# A row ending just short of a macro draws its Metal1 rail half a rail width beyond it,
# which touched a delay SRAM's Metal1.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

report_band_utilization $::env(REPORTS)/2_floorplan_band.txt

write_db $build/2_floorplan.odb
