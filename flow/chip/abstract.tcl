# Chip hand-off views

source flow/chip/setup.tcl

# Write the LEF abstract: die outline, pins on the bond pads, every occupied layer blocked
if {$::env(VIEW) eq "lef"} {
    read_db $::env(IN_DB)
    set block [ord::get_db_block]
    write_abstract_lef -bloat_occupied_layers $::env(OUT_VIEW)

    # Open the blockage of the pad layer over the pins
    # The blocked layers cover the whole die, bond pads included, and a pin under a
    # blockage of its own layer reads as unreachable.
    set dbu [$block getDbUnitsPerMicron]
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set handle [open $::env(OUT_VIEW)]
    set lines [split [read $handle] "\n"]
    close $handle
    set output {}
    set obstruction 0
    set layer ""
    set opened 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$obstruction && [dict exists $pins $layer]
                && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set area [odb::newSetFromRect {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
            foreach pin [dict get $pins $layer] {
                set area [odb::subtractSet $area [odb::newSetFromRect {*}$pin]]
                incr opened
            }
            foreach rect [odb::getRectangles $area] {
                set microns [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
                    string trimright [string trimright [format %.3f [expr {$value / double($dbu)}]] 0] .
                }]
                lappend output "${indent}RECT  [join $microns] ;"
            }
            continue
        }
        lappend output $line
    }
    set handle [open $::env(OUT_VIEW) w]
    puts -nonewline $handle [join $output "\n"]
    close $handle
    puts "abstract: blockage opened over $opened pin shapes"
    puts "abstract: wrote the LEF of [$block getName] to $::env(OUT_VIEW)"
    exit
}

load_chip_stage $::env(IN_DB)
set ::clock_tree_built 1

# Write one mode's constraints as the timing stages load them
if {$::env(VIEW) eq "sdc"} {
    set mode $::env(MODE)
    read_constraints [expr {$mode eq "shift" ? $::env(CHIP_SHIFT_SDC) : $::env(CHIP_SDC)}]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $::env(OUT_VIEW)
    puts "abstract: wrote the $mode constraints of xcor_chip to $::env(OUT_VIEW)"
    exit
}

# Drop the board drivers from the functional constraints
# write_timing_model adds a clock port's driving cell into every arc, so the model is
# written with ideal edges at the bond pads and the board's own edges come on top.
set corner $::env(CORNERS)
set source [open $::env(CHIP_SDC)]
set lines {}
set dropped 0
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            stop "continued set_driving_cell in $::env(CHIP_SDC)"
        }
        incr dropped
        continue
    }
    lappend lines $line
}
close $source
set model_sdc $::env(REPORTS)/xcor_chip_model_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $lines "\n"]
close $handle
puts "abstract: $dropped driving cell commands dropped from $::env(CHIP_SDC)"

read_constraints $model_sdc
set_propagated_clock [all_clocks]

# Read the final extraction with the corner's capacitance scale
# The scaled copy is written beside the SPEF it reads, so a link in the work folder is read.
set spef $::env(REPORTS)/xcor_chip_$corner.spef
file delete $spef
file link -symbolic $spef [file normalize $::env(SPEF)]
read_corner_spef $spef $corner
file delete $spef [file rootname $spef]_${corner}_scaled.spef
tee -variable annotation {report_parasitic_annotation}
foreach line [split [string trim $annotation] "\n"] { puts "abstract: parasitics: $line" }

# Report the signal ports that reach no pad cell
set unpadded {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set padded 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set padded 1 }
    }
    if {!$padded} { lappend unpadded [$bterm getName] }
}
puts "abstract: [llength $unpadded] signal ports without a pad cell $unpadded"

# Write the model at the loaded corner
# Its arcs leave out the derates and clock uncertainties of the constraints, which
# the model's user sets.
write_timing_model -library_name xcor_chip_$corner -cell_name xcor_chip $::env(OUT_VIEW)
puts "abstract: wrote the $corner model of xcor_chip to $::env(OUT_VIEW)"
