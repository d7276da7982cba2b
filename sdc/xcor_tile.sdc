# Array tile constraints

source /opt/signoff/sdc.tcl

# Mode from TIMING_MODE: func (default) and shift for sign-off, and flow, which is
# func with the scan enable left free so that repair and views see the shift paths.
if {[info exists ::TIMING_MODE]} {
  set mode $::TIMING_MODE
} elseif {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} { error "TIMING_MODE must be func, shift or flow, not $mode" }

# core clock
if {$mode ne "shift"} {
  create_clock -name clk_core -period 7.5 [get_ports clk]
  set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
} else {
  create_clock -name clk_core -period 40.0 [get_ports clk]
  set_clock_uncertainty -setup 1.0 [get_clocks clk_core]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# scan enable per mode
if {$mode eq "func"} {
  # Hold the scan enable low so that only functional paths are timed in func.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Hold the scan enable high so that shift timing runs through the scan inputs of every flop.
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::TIMING_VIEW]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets against the mean clock arrival at the tile's registers. The chip's
# T registers beside the pins launch every input: clock to output 0.45 ns at the
# slow corner, 0.25 ns of wire and driver and 0.1 ns of skew to the tile's mean
# leave 0.7 ns of margin in 1.5 ns, and 0.15 ns at the fast corner less the skew
# gives the 0.05 ns hold floor. The core reset comes from the chip's synchronizer
# in the band and crosses up to 1 mm of it, so it gets 3.0 ns. rd_data is captured
# by a band register: 0.4 ns of wire, 0.15 ns setup, 0.1 ns skew and margin make
# 1.5 ns, and its hold is 0.05 ns plus the skew. In shift the scan input comes from
# the band's last chain segment (4.0 ns) and scan_out drives an output pad that
# needs 3 ns before the tester's 16 ns (20.0 ns).
set outside [at_mean_arrival clk_core]
set data_inputs [get_ports {fold row_tap[*] col_tap_i[*] col_tap_q[*] tap_valid sweep_start frame_start rd_en rd_addr[*] scan_en}]
set_input_delay {*}$outside -max 1.5 $data_inputs
set_input_delay {*}$outside -min 0.05 $data_inputs
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.05 [get_ports rst_n]
set_output_delay {*}$outside -max 1.5 [get_ports {rd_data[*]}]
set_output_delay {*}$outside -min -0.15 [get_ports {rd_data[*]}]
if {$mode ne "shift"} {
  set_input_delay {*}$outside -max 1.5 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 1.5 [get_ports {scan_out[*]}]
} else {
  set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
}
set_input_delay {*}$outside -min 0.05 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min -0.15 [get_ports {scan_out[*]}]
