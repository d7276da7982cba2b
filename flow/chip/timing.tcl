# Chip timing at one corner

source flow/chip/setup.tcl

load_chip_stage $::env(IN_DB)
set mode [env_or MODE func]
set ::clock_tree_built 1
read_constraints [expr {$mode eq "shift" ? $::env(CHIP_SHIFT_SDC) : $::env(CHIP_SDC)}]
set_propagated_clock [all_clocks]

# Take parasitics from the stage's wiring
set source $::env(PARASITICS)
if {$source in {spef extraction}} {
    read_corner_spef [file rootname $::env(IN_DB)].spef $::env(CORNERS)
} elseif {$source eq "global_routing"} {
    # Read the stage's router estimate
    set spef [glob -nocomplain [file rootname $::env(IN_DB)]*$::env(CORNERS)*.spef]
    if {![llength $spef]} {
        set spef [file rootname $::env(IN_DB)].spef
    }
    read_spef [lindex $spef 0]
} else {
    estimate_parasitics -placement
}

# Write slack, skew and the worst paths
set corner $::env(CORNERS)
set stage $::env(STAGE)
set stem $::env(REPORTS)/${stage}_timing_[expr {$mode eq "shift" ? "shift_" : ""}]$corner
tee -variable setup_worst {report_worst_slack -max -digits 3}
tee -variable setup_total {report_tns -max -digits 3}
tee -variable hold_worst {report_worst_slack -min -digits 3}
tee -variable hold_total {report_tns -min -digits 3}
tee -variable skew {report_clock_skew -digits 3}
tee -variable setup_paths {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
tee -variable hold_paths {report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3}
set handle [open $stem.rpt w]
puts $handle "$stage, $corner corner, $mode, parasitics by $source\n"
foreach text [list $setup_worst $setup_total $hold_worst $hold_total $skew $setup_paths $hold_paths] {
    puts $handle [string trim $text]
    puts $handle ""
}
close $handle

# Report the macro clock arrivals
# The tiles' registers see the Liberty's clock-tree path on top, which the tree allows for.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set clock [expr {$mode eq "shift" ? "shift_clock" : "clk_core"}]
set handle [open $stem.latency w]
puts $handle [format "%-58s %.3f ns" "mean of the $clock registers" [mean_clock_arrival $clock]]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "xcor_tile" && ![string match RM_IHPSG13_* $master]} continue
    foreach pin {clk A_CLK B_CLK} {
        if {[$inst findITerm $pin] eq "NULL"} continue
        set vertex [lindex [[lindex [get_pins [$inst getName]/$pin] 0] vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $arrivals $clock]} continue
        set arrival [sta::time_sta_ui [lindex [dict get $arrivals $clock] 1]]
        puts $handle [format "%-50s %-7s %.3f ns" [$inst getName] $pin $arrival]
    }
}
close $handle
puts "latency: [exec cat $stem.latency]"

# Add one line to the stage summary
regexp {[-0-9.]+$} [string trim $setup_worst] setup_slack
regexp {[-0-9.]+$} [string trim $setup_total] setup_tns
regexp {[-0-9.]+$} [string trim $hold_worst] hold_slack
regexp {[-0-9.]+$} [string trim $hold_total] hold_tns
set summary $::env(REPORTS)/timing_summary.csv
set lines {}
if {[file exists $summary]} {
    set handle [open $summary]
    set lines [lrange [split [string trim [read $handle]] "\n"] 1 end]
    close $handle
}
set lines [lsearch -all -inline -not -glob $lines "$stage,$mode,$corner,*"]
lappend lines "$stage,$mode,$corner,$source,$setup_slack,$setup_tns,$hold_slack,$hold_tns"
set handle [open $summary w]
puts $handle "stage,mode,corner,parasitics,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns"
puts $handle [join [lsort $lines] "\n"]
close $handle
puts "timing $stage $mode $corner: setup $setup_slack ns (tns $setup_tns), hold $hold_slack ns (tns $hold_tns)"
