# Chip ECO 1: slack of the changed paths at one corner
# Worst func setup and hold slack at the D pins of the crossbar's row output registers,
# of the ONE bit registers (none in the chip before the ECO) and of read_data[6]'s register, from the
# database's own SPEF, for the release's chip and the ECO's alike.

source flow/chip/setup.tcl

load_chip_stage $::env(IN_DB)
set ::clock_tree_built 1
read_constraints $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
read_corner_spef [file rootname $::env(IN_DB)].spef $corner

set groups {
    row_outputs {*row_x?*?_reg}
    one_bits {*row_one_*_reg}
    read_data_6 {*read_data?6?_reg}
}
set handle [open $::env(OUT_REPORT) a]
foreach {group pattern} $groups {
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        set pin [get_pins -quiet [get_full_name $cell]/D]
        if {[llength $pin]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        set line [format "%-12s %-5s %4d registers" $group $corner 0]
    } else {
        set setup inf
        set hold inf
        foreach pin $pins {
            set setup [expr {min($setup, [get_property $pin slack_max])}]
            set hold [expr {min($hold, [get_property $pin slack_min])}]
        }
        set line [format "%-12s %-5s %4d registers  setup %+.3f ns  hold %+.3f ns" $group $corner [llength $pins] \
            $setup $hold]
    }
    puts $handle $line
    puts "changed: $line"
}
close $handle
