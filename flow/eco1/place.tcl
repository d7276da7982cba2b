# Chip ECO 1: placement of the new cells

source flow/chip/setup.tcl
source flow/eco1/common.tcl

load_chip_stage $::env(IN_DB)
set block [ord::get_db_block]
set touched [dict create]
read_touched $::env(REPORTS)/2_edit_nets.txt

# Read the targets of the edit
set handle [open $::env(REPORTS)/2_edit_targets.txt]
set targets {}
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {NONE UNPLACED}} continue
    lappend targets [list $name $x $y [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]]
}
close $handle

# Place flops first, then the logic between them
set ordered {}
foreach entry [lsort -integer -decreasing -index 3 $targets] {
    lappend ordered {*}[lrange $entry 0 2]
}
set report $::env(REPORTS)/3_place.txt
file delete $report
place_new_cells $ordered $report

# Check that every cell is placed and legal
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        stop "[$inst getName] is not placed"
    }
}
check_placement -verbose
write_touched $::env(REPORTS)/3_place_nets.txt
write_db $::env(OUT_DB)
count_removed $::env(OUT_DB) eco1_place
