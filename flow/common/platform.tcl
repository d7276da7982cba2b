# Kit views and tool settings
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source $::env(FLOW_DIR)/common/corner_spef.tcl

# corner names of the cells and of the SRAMs
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# read LEFs for a new database
proc read_lefs {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach macro [env_or MACROS ""] { read_lef $::sram_dir/lef/$macro.lef }
  foreach lef [env_or EXTRA_LEFS ""] { read_lef $lef }
}

# read Liberty for each corner
# EXTRA_LIBS marks the corner's place in a file name with CORNER.
proc read_libs {} {
  set corners [env_or CORNERS slow]
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_args $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib
    foreach macro [env_or MACROS ""] {
      read_liberty {*}$corner_args $::sram_dir/lib/${macro}_$::sram_corner($corner).lib
    }
    foreach lib [env_or EXTRA_LIBS ""] { read_liberty {*}$corner_args [string map [list CORNER $corner] $lib] }
  }
}

# keep removed cells out of every repair
proc apply_dont_use {} {
  set handle [open $::env(DONT_USE)]
  set cells [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^(#|$)}]
  close $handle
  set_dont_use $cells
}

# wire parasitics for estimates
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
}

# load the previous stage's checkpoint
proc load_stage {db} {
  read_libs
  read_db $db
  apply_dont_use
  set_parasitics
}

# read constraints, failing on any message
# A name that matches nothing then stops the flow.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set log [open $::env(REPORTS)/sdc_[file rootname [file tail $sdc]].log w]
  puts $log $messages
  close $log
  if {[regexp -line {^(\[WARNING|\[ERROR|Warning|Error).*$} $messages line]} {
    error "constraints $sdc: $line"
  }
}

# fail on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
  tee -variable messages {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set log [open $::env(REPORTS)/check_setup.log w]
  puts $log $messages
  close $log
  if {[string trim $messages] ne ""} { error "check_setup: [lindex [split [string trim $messages] "\n"] 0]" }
}

# report utilization
# Fill, decap and taps are left out of the cell area.
proc report_utilization {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set handle [open $file w]
  puts $handle [format "placed cells       %d" $cells]
  puts $handle [format "cell area          %.0f um2" $cell_area]
  puts $handle [format "macro area         %.0f um2" $macro_area]
  puts $handle [format "core area          %.0f um2" $core_area]
  puts $handle [format "utilization        %.1f %%" $utilization]
  close $handle
  puts [format "utilization: %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
  return $utilization
}

# setup report at the loaded corner
proc report_setup {file} {
  tee -variable paths {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3}
  tee -variable worst {report_worst_slack -max -digits 3}
  tee -variable total {report_tns -digits 3}
  set handle [open $file w]
  puts $handle $worst
  puts $handle $total
  puts $handle $paths
  close $handle
  puts "timing: [string trim $worst], [string trim $total]"
}
