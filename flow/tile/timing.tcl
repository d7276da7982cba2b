# Tile timing at one corner
source $::env(FLOW_DIR)/common/platform.tcl

load_stage $::env(IN_DB)
set ::TIMING_MODE [env_or TIMING_MODE flow]
set ::clock_tree_built 1
read_constraints $::env(SDC)

# parasitics from the stage's wiring
# An extracted stage is timed from its own SPEF at the corner's scale. Extraction within
# this session left the clock latency 0.3 ns short of the SPEF's.
set source $::env(PARASITICS)
set spef [file rootname $::env(IN_DB)].spef
if {$source eq "extraction"} {
  if {![file exists $spef]} { error "no SPEF $spef beside the database" }
  read_corner_spef $spef $::env(CORNERS)
} else {
  estimate_parasitics -$source
}

# write slack, skew and the worst paths
set corner $::env(CORNERS)
set stem $::env(REPORTS)/$::env(STAGE)_timing_$corner
tee -variable setup_worst {report_worst_slack -max -digits 3}
tee -variable setup_total {report_tns -max -digits 3}
tee -variable hold_worst {report_worst_slack -min -digits 3}
tee -variable hold_total {report_tns -min -digits 3}
tee -variable skew {report_clock_skew -digits 3}
tee -variable setup_paths {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
tee -variable hold_paths {report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3}
set handle [open $stem.rpt w]
puts $handle "$::env(STAGE), $corner corner, $::TIMING_MODE mode, parasitics by $source\n"
foreach text [list $setup_worst $setup_total $hold_worst $hold_total $skew $setup_paths $hold_paths] {
  puts $handle [string trim $text]
  puts $handle ""
}
close $handle

# add one line to the stage summary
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
set lines [lsearch -all -inline -not -glob $lines "$::env(STAGE),$corner,*"]
lappend lines "$::env(STAGE),$corner,$source,$setup_slack,$setup_tns,$hold_slack,$hold_tns"
set handle [open $summary w]
puts $handle "stage,corner,parasitics,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns"
puts $handle [join [lsort $lines] "\n"]
close $handle
puts "timing $::env(STAGE) $corner: setup $setup_slack ns (tns $setup_tns), hold $hold_slack ns (tns $hold_tns)"
