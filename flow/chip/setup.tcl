# Chip session setup

source flow/common/platform.tcl

set build $::env(CHIP_BUILD)
file mkdir $::env(REPORTS)

# Read the pad timing views
array set pad_corner {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
proc read_pad_libs {} {
    set corners [env_or CORNERS slow]
    foreach corner $corners {
        set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$corner_args $::platform_dir/lib/sg13g2_io_$::pad_corner($corner).lib
    }
}

# Load a checkpoint with every view
proc load_chip_stage {db} {
    read_libs
    read_pad_libs
    read_db $db
    apply_dont_use
    set_parasitics
}

# Add hold margin at the tile inputs
# Flat timing found up to 0.16 ns more hold needed there than the tiles' fast view gives,
# so the repair stages time them with 0.25 ns of hold uncertainty.
proc add_tile_hold_margin {} {
    set_clock_uncertainty -hold 0.25 [get_pins u_tile*/clk]
}

# Stop the session on a failed check
proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

# Count removed cells in a checkpoint
proc count_removed {odb stage} {
    puts [exec python3 flow/common/count_removed.py $odb --removed $::env(CELL_REMOVED) \
        --stage $stage --level xcor_chip --csv $::env(CHIP_BUILD)/removed_cells.csv 2>@ stderr]
}

# Measure band utilization
# Cells without fill, decap, taps and diodes, and the SRAMs, count over the band west of the
# tiles, as in the target check. Before placement every netlist cell counts.
proc report_band_utilization {file} {
    set block [ord::get_db_block]
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set core [$block getCoreArea]
    set band_east [$core xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "xcor_tile"} {
            set band_east [expr {min($band_east, [[$inst getBBox] xMin])}]
        }
    }
    set band_width [expr {($band_east - [$core xMin]) * $to_um}]
    set band_height [expr {[$core dy] * $to_um}]
    set band_area [expr {$band_width * $band_height}]
    set cell_area 0.0
    set sram_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] && ![$master isBlock]} {
            continue
        }
        if {[$master getName] eq "xcor_tile" || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
            || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * $to_um * [$master getHeight] * $to_um}]
        if {[$master isBlock]} {
            set sram_area [expr {$sram_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set utilization [expr {100.0 * ($cell_area + $sram_area) / $band_area}]
    set handle [open $file w]
    puts $handle [format "band               %.1f x %.1f um" $band_width $band_height]
    puts $handle [format "band area          %.0f um2" $band_area]
    puts $handle [format "placed cells       %d" $cells]
    puts $handle [format "cell area          %.0f um2" $cell_area]
    puts $handle [format "SRAM area          %.0f um2" $sram_area]
    puts $handle [format "utilization        %.1f %%" $utilization]
    close $handle
    puts [format "band utilization: %.1f %% (%d cells, %.0f um2; SRAMs %.0f um2; band %.1f x %.1f um)" \
        $utilization $cells $cell_area $sram_area $band_width $band_height]
    return $utilization
}
