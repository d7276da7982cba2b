# SPI last edge against spi_cs_n

set clear_port [get_ports $::env(CLEAR_PORT)]
set clear_clock $::env(CLEAR_CLOCK)
set many 1000000

# Find the flops that spi_cs_n clears from their removal checks
set removal_ends [find_timing_paths -path_delay min -from $clear_port -to [all_registers -async_pins] \
  -group_path_count $many -endpoint_path_count 1]
set cleared {}
foreach end $removal_ends {
  dict set cleared [get_full_name [get_cells -of_objects [$end pin]]] 1
}
if {![dict size $cleared]} { stop "$::env(CLEAR_PORT) clears no register" }
set cleared_outputs [get_pins -of_objects [get_cells [dict keys $cleared]] -filter "direction == output"]
puts "clear arcs: $::env(CLEAR_PORT) clears [dict size $cleared] registers"

# Find the registers that keep the last word
# Their scan inputs are left out, since scan_en holds them unused in this mode.
set targets {}
foreach pin [all_registers -clock $clear_clock -data_pins] {
  if {[get_property $pin lib_pin_name] in {SCD SCE}} continue
  if {![dict exists $cleared [get_full_name [get_cells -of_objects $pin]]]} { lappend targets $pin }
}
puts "clear arcs: [llength $targets] data pins of $clear_clock registers that $::env(CLEAR_PORT) does not clear"

# Count the paths with the clear arcs still off
set plain_ends [find_timing_paths -path_delay min -from $clear_port -to $targets -group_path_count $many \
  -endpoint_path_count 1]
puts "clear arcs: [llength $plain_ends] hold paths from $::env(CLEAR_PORT) with clear arcs disabled"

# Time hold with the clear arcs on
set ::sta_preset_clear_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} { stop "clear and preset arcs could not be enabled" }
set ends [find_timing_paths -path_delay min -from $clear_port -through $cleared_outputs -to $targets \
  -group_path_count $many -endpoint_path_count 1]
puts "clear arcs: [llength $ends] hold paths from $::env(CLEAR_PORT) through cleared registers"

# Group the endpoints by register, bits and the _reg suffix dropped
foreach end $ends {
  set register [get_full_name [get_cells -of_objects [$end pin]]]
  regsub -all {\[[0-9]+\]} $register {} group
  regsub {(_reg)+$} $group {} group
  set slack [sta::time_sta_ui [$end slack]]
  dict incr count $group
  if {![info exists worst_end($group)] || $slack < $worst_slack($group)} {
    set worst_end($group) $end
    set worst_slack($group) $slack
  }
}

# Name the cleared register on each group's worst path
set rows {}
foreach group [lsort [array names worst_end]] {
  set end $worst_end($group)
  set through ""
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $cleared $cell]} {
      set through $cell
      break
    }
  }
  set worst_pin($group) [get_full_name [$end pin]]
  lappend rows [list $group [dict get $count $group] [format %.3f $worst_slack($group)] $worst_pin($group) $through]
}

# Write the table and the worst path of each group
# Each report is a new search, which frees the path ends found above.
set handle [open $out/clear_arcs.rpt w]
puts $handle "Hold from $::env(CLEAR_PORT) through cleared registers, $mode mode, $corner corner, clear and preset arcs enabled"
puts $handle "SDC: $::env(SDC)\nParasitics: $parasitics\n"
puts $handle [format "%-28s %9s %9s  %-36s %s" group endpoints "slack ns" "worst endpoint" "through"]
foreach row $rows {
  puts $handle [format "%-28s %9d %9s  %-36s %s" {*}$row]
}
puts $handle ""
sta::redirect_string_begin
foreach group [lsort [array names worst_end]] {
  puts "Worst path to $group\n"
  report_checks -path_delay min -from $clear_port -through $cleared_outputs -to [get_pins $worst_pin($group)] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
puts $handle [sta::redirect_string_end]
close $handle
foreach row $rows {
  puts [format "clear arcs %s: %-24s %3d endpoints, slack %7s ns, through %s" $corner [lindex $row 0] \
    [lindex $row 1] [lindex $row 2] [lindex $row 4]]
}

# Fail on a negative slack, or on a register group that no path reaches
foreach pattern $::env(CLEAR_GROUPS) {
  if {![llength [lsearch -all -regexp [array names worst_end] "(^|\\.)$pattern\$"]]} {
    lappend failures "no path to $pattern"
  }
}
foreach row $rows {
  if {[lindex $row 2] < 0} { lappend failures "[lindex $row 0] [lindex $row 2] ns" }
}
if {[llength $failures]} {
  puts "clear arcs $corner: ${label}FAIL ([join $failures {, }])"
  exit 1
}
puts "clear arcs $corner: ${label}PASS"
