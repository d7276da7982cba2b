# Tile floorplan
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

# load netlist
read_lefs
read_libs
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
apply_dont_use
read_constraints $::env(SDC)
check_constraints

# sum synthesized cell and SRAM area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set scan_area [expr {$scan_area + ([$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)) - $area}]
  }
}
if {[llength $srams] != 2} { error "expected two SRAMs, found [llength $srams]" }

# size the core
# The cell area grows by the scan twins and 15 % for repair and the clock tree.
set growth 1.15
set placed_area [expr {($cell_area + $scan_area) * $growth}]
set core_area [expr {($placed_area + $sram_area) / $utilization}]

# fix the height near 525 um and derive the width
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set rows 137
set margin_y 3.78
set margin_x 4.8
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: estimate %.2f x %.2f um" $core_width $core_height]

# The outline is frozen from the routed tile's measured area, and replaces the estimate.
source $::env(FLOW_DIR)/tile/outline.tcl
set core_height [expr {$core_rows * $row_height}]
if {[info exists ::env(CORE_WIDTH)]} { set core_width $::env(CORE_WIDTH) }
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, scan twins %.0f um2, SRAMs %.0f um2" $cell_area $scan_area $sram_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid (0.48 um across, 0.42 um up)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# place the SRAM banks east
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set sram_x [expr {$core_urx - $sram_width}]
place_macro -macro_name [[lindex $srams 0] getName] -location [list $sram_x $core_lly] -orientation MX -exact
place_macro -macro_name [[lindex $srams 1] getName] -location [list $sram_x [expr {$core_ury - $sram_height}]] -orientation R0 -exact
foreach sram $srams { $sram setPlacementStatus FIRM }

# stop on an SRAM outside the core or on another
set boxes {}
foreach sram $srams {
  set box [$sram getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$sram getName] lies outside the core"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "[$sram getName] overlaps another SRAM"
    }
  }
  lappend boxes $box
}

# keep cells off the SRAM edges
cut_rows -halo_width_x $halo -halo_width_y $halo

# thin out cells along the SRAM pin edges
# About 150 Metal2 pins leave each bank there, and a full row of cells would block them.
set pin_band 15.0
create_blockage -region [list [expr {$sram_x - $halo}] [expr {$core_lly + $sram_height + $halo}] \
  $core_urx [expr {$core_lly + $sram_height + $halo + $pin_band}]] -max_density 40
create_blockage -region [list [expr {$sram_x - $halo}] [expr {$core_ury - $sram_height - $halo - $pin_band}] \
  $core_urx [expr {$core_ury - $sram_height - $halo}]] -max_density 40

# place the pins
set pin_pitch 2.52
set west_pins {}
foreach pattern {rst_n fold scan_en {scan_in[*]} tap_valid sweep_start frame_start {row_tap[*]} {col_tap_i[*]} {col_tap_q[*]}
                 clk rd_en {rd_addr[*]} {rd_data[*]}} {
  foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] { lappend west_pins $port }
}
set all_ports [lmap port [get_ports *] {get_full_name $port}]
set east_pins [lsort -dictionary [lmap port [get_ports {scan_out[*]}] {get_full_name $port}]]
set missing [lmap port $all_ports {expr {$port in $west_pins || $port in $east_pins ? [continue] : $port}}]
if {[llength $missing]} { error "ports without a place: $missing" }
set pin_y [expr {($die_height - ([llength $west_pins] - 1) * $pin_pitch) / 2.0}]
foreach port $west_pins {
  place_pin -pin_name $port -layer Metal3 -location [list 0 $pin_y] -pin_size {1.0 0.2} -force_to_die_boundary
  set pin_y [expr {$pin_y + $pin_pitch}]
}
set pin_y [expr {($die_height - ([llength $east_pins] - 1) * $pin_pitch) / 2.0}]
foreach port $east_pins {
  place_pin -pin_name $port -layer Metal3 -location [list $die_width $pin_y] -pin_size {1.0 0.2} -force_to_die_boundary
  set pin_y [expr {$pin_y + $pin_pitch}]
}

# write the floorplan report
set report [open $::env(REPORTS)/2_floorplan.txt w]
puts $report [format "synthesized cell area  %.0f um2" $cell_area]
puts $report [format "scan twin allowance    %.0f um2" $scan_area]
puts $report [format "repair and tree        %.0f %%" [expr {($growth - 1) * 100}]]
puts $report [format "SRAM area              %.0f um2" $sram_area]
puts $report [format "core                   %.2f x %.2f um (%.0f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die                    %.2f x %.2f um" $die_width $die_height]
foreach sram $srams {
  set box [$sram getBBox]
  puts $report [format "%-22s %s at %.2f %.2f" [$sram getName] [$sram getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db $::env(OUT_DB)
