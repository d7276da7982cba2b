# Flat chip timing over the tile netlists

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "slack"}]
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne ""}]
file mkdir $out
file delete $out/summary.csv
puts "flat timing: $check, $mode mode, $corner corner"

# Stop with a message that the make target shows
proc stop {message} {
  puts "flat timing: ERROR: $message"
  exit 1
}

# Write path reports from path ends found once
proc report_ends {handle title ends} {
  set options {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
  sta::parse_report_path_options report_checks options full 0
  puts $handle "$title\n"
  sta::redirect_string_begin
  sta::report_path_ends $ends
  puts $handle [sta::redirect_string_end]
}

# Take the worst slack of some path ends, or none
proc worst {ends} {
  set slacks [lmap end $ends { sta::time_sta_ui [$end slack] }]
  if {![llength $slacks]} { return none }
  return [tcl::mathfunc::min {*}$slacks]
}

# Check the inputs at this corner
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
array set pad_corner {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
if {![info exists cell_corner($corner)]} { stop "unknown corner $corner" }
set libraries [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$pad_corner($corner).lib]
foreach macro $::env(MACROS) {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
}
set inputs [concat $libraries [list $::env(CHIP_NETLIST) $::env(TILE_NETLIST) $::env(CHIP_SPEF) $::env(TILE_SPEF) $::env(SDC)]]
set missing [lmap file $inputs { if {[file readable $file]} continue; set file }]
if {[llength $missing]} { stop "cannot read [join $missing {, }]" }

# Scale both levels' nominal parasitics to this corner
source $::env(FLOW_DIR)/common/corner_spef.tcl
if {[catch {
  set chip_spef [corner_spef_copy $::env(CHIP_SPEF) $corner $out/chip_$corner.spef]
  set tile_spef [corner_spef_copy $::env(TILE_SPEF) $corner $out/tile_$corner.spef]
} message]} {
  stop $message
}
puts "flat timing: capacitance of both levels scaled by $::spef_cap_scale($corner)"

# Read the views and link the chip over the tile netlist
# Only pad-ring cells without a timing view may link as black boxes.
foreach library $libraries { read_liberty $library }
sta::redirect_string_begin
read_verilog $::env(CHIP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design xcor_chip
set link_messages [sta::redirect_string_end]
set black_boxes [lsort -unique [lmap {match name} [regexp -all -inline -line {module (\S+) not found} $link_messages] {
  set name
}]]
set unknown [lsearch -all -inline -not -regexp $black_boxes {^(bondpad_.*|sg13g2_Filler[0-9]+|sg13g2_Corner)$}]
if {[llength $unknown]} { stop "no timing view for [join $unknown {, }]" }
set tiles {}
foreach cell [get_cells -quiet $::env(TILE_INSTANCES)] {
  if {![get_property $cell is_hierarchical]} { stop "[get_full_name $cell] is not linked to the tile netlist" }
  lappend tiles [get_full_name $cell]
}
if {[llength $tiles] != [llength $::env(TILE_INSTANCES)]} { stop "tile instances $::env(TILE_INSTANCES) not all found" }

# Constrain the mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Require sign-off's 5 % derates
write_sdc -no_timestamp $out/effective.sdc
set handle [open $out/effective.sdc]
set derates [lsearch -all -inline -regexp [split [read $handle] "\n"] {^set_timing_derate [^\[]*$}]
close $handle
foreach kind {cell_delay net_delay} {
  foreach path {clock data} {
    foreach {side bound} {early 0.95 late 1.05} {
      set value ""
      foreach line $derates {
        set flags [lrange $line 1 end-1]
        if {[llength [lsearch -all -regexp $flags {^-(cell|net)_}]] && "-$kind" ni $flags} continue
        if {[llength [lsearch -all -regexp $flags {^-(clock|data)$}]] && "-$path" ni $flags} continue
        if {[llength [lsearch -all -regexp $flags {^-(early|late)$}]] && "-$side" ni $flags} continue
        set value [lindex $line end]
      }
      if {$value eq "" || ($side eq "early" && $value > $bound) || ($side eq "late" && $value < $bound)} {
        stop "the constraints derate $side $path $kind by [expr {$value eq {} ? {nothing} : $value}], not 5 %"
      }
    }
  }
}

# Join parasitics across the tile pins
# The timer keeps one network per net across the hierarchy, so a net crossing a tile pin
# gets a joined copy, read last.
set boundary_spef $out/boundary.spef
if {[catch {exec python3 $::env(FLOW_DIR)/common/spef_stitch.py $chip_spef $tile_spef --instances $tiles \
    --out $boundary_spef} message]} {
  stop "joining the parasitics: $message"
}
puts $message
foreach tile $tiles { read_spef -path $tile $tile_spef }
read_spef $chip_spef
read_spef $boundary_spef

# Count drivers missing parasitics
# A port that only reaches its pad cell may have no wire and is left out, as sign-off does.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the parasitic annotation report"
}
regexp {unannotated drivers\.\n(.*?)Found} $annotation -> listed
set loaded {}
suppress_msg 101
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  set port [get_ports -quiet $name]
  set net [expr {$port eq "" ? [get_nets -quiet -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set cells [lsort -unique [lmap load $loads { get_property [get_cells -of_objects $load] ref_name }]]
  if {![llength $loads] || ($port ne "" && ![llength [lsearch -all -not -glob $cells sg13g2_IOPad*]])} continue
  lappend loaded $name
}
unsuppress_msg 101
set handle [open $out/annotation.rpt w]
puts $handle $annotation
puts $handle "Loaded drivers without parasitics\n[join $loaded "\n"]"
close $handle

# Fail on missing parasitics
set failures {}
if {$partial > 0} { lappend failures "$partial partly annotated drivers" }
if {!$estimate && [llength $loaded] > 0} {
  lappend failures "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4])"
}

# Say where the parasitics come from
if {$estimate} {
  set source_file $::env(CHIP_SPEF).source
  set source [expr {[file exists $source_file] ? [string trim [exec cat $source_file]] : $::env(CHIP_SPEF)}]
  set parasitics "chip estimated from the $source"
} else {
  set parasitics "chip from $::env(CHIP_SPEF)"
}
set parasitics "$parasitics, tile from $::env(TILE_SPEF), both scaled by $::spef_cap_scale($corner)"
set label [expr {$estimate ? "ESTIMATE " : ""}]
puts "flat timing: parasitics: $parasitics"
puts "flat timing: [llength $loaded] loaded drivers without parasitics, $partial with part of them"

# Run the SPI clear-arc check
if {$check eq "clear_arcs"} {
  source $::env(FLOW_DIR)/common/clear_arcs.tcl
  exit
}

# Take slack of the whole chip
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {$setup_wns < 0} { lappend failures "setup" }
if {$hold_wns < 0} { lappend failures "hold" }

# Collect the tile pins, clocks aside
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_property $pin lib_pin_name] in $::env(TILE_CLOCKS)} continue
    if {[get_property $pin direction] eq "input"} { lappend tile_inputs $pin } else { lappend tile_outputs $pin }
  }
}

# Report the tile boundary paths
set handle [open $out/boundary.rpt w]
puts $handle "Flat timing, $mode mode, $corner corner\nParasitics: $parasitics\n"
foreach {side word} {max setup min hold} {
  foreach {direction pins} [list into $tile_inputs out_of $tile_outputs] {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 5 -endpoint_path_count 1]
    set boundary($word,$direction) [worst $ends]
    if {$boundary($word,$direction) ne "none"} {
      set boundary($word,$direction) [format %.3f $boundary($word,$direction)]
    }
    report_ends $handle "Worst $word paths [string map {_ " "} $direction] the tiles" $ends
  }
}
close $handle

# Report the worst paths of every group
set handle [open $out/slack.rpt w]
puts $handle "Flat timing, $mode mode, $corner corner\nParasitics: $parasitics\n"
foreach {side word} {max setup min hold} {
  report_ends $handle "Worst $word paths" [find_timing_paths -path_delay $side -group_path_count 5]
}
close $handle

# Write the summary and verdict
set figures [list $mode $corner [format %.3f $setup_wns] [format %.3f $setup_tns] [format %.3f $hold_wns] \
  [format %.3f $hold_tns] $boundary(setup,into) $boundary(setup,out_of) $boundary(hold,into) $boundary(hold,out_of) \
  [expr {$estimate ? "estimate" : "extracted"}] [llength $loaded] $partial]
set handle [open $out/summary.csv w]
puts $handle [join $figures ,]
close $handle
puts [format "flat timing %s %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns]
puts "flat timing $mode $corner: tile boundary setup into $boundary(setup,into), out of $boundary(setup,out_of),\
  hold into $boundary(hold,into), out of $boundary(hold,out_of) ns"
if {[llength $failures]} {
  puts "flat timing $mode $corner: ${label}FAIL ([join $failures {, }])"
  exit 1
}
puts "flat timing $mode $corner: ${label}PASS"
