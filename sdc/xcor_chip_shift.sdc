# XCOR chip, scan shift mode

# Tester clock
# The tester drives clk_core, clk_sample and spi_sck with one 25 MHz waveform, so a single
# clock on the three pins times every register against every other.
# The three pins may differ by up to 1 ns, which one clock cannot show. Each scan link
# from one clock tree to another therefore passes a retiming flop on the falling edge of
# the launching clock, and the links are checked with that skew apart from these constraints.
create_clock -name shift_clock -period 40.0 [get_ports {clk_core clk_sample spi_sck}]
set_clock_uncertainty -setup 1.0 [get_clocks shift_clock]
set_clock_uncertainty -hold 0.05 [get_clocks shift_clock]

# Mode pins
# Shift holds test_mode and scan_en high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan ports, timed at the pins
set_input_delay -clock shift_clock -max 16.0 [get_ports {scan_in[*]}]
set_input_delay -clock shift_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock shift_clock -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock shift_clock -min 0.0 [get_ports {scan_out[*]}]

# Other inputs, driven by the tester in the same window
# Test mode takes rst_n straight to every register, so the tester releases it like data.
set_input_delay -clock shift_clock -max 16.0 [get_ports {sample_in[*] spi_cs_n spi_mosi rst_n}]
set_input_delay -clock shift_clock -min 0.0 [get_ports {sample_in[*] spi_cs_n spi_mosi rst_n}]

# Remaining output, strobed by the tester in the same window
set_output_delay -clock shift_clock -max 16.0 [get_ports spi_miso]
set_output_delay -clock shift_clock -min 0.0 [get_ports spi_miso]
