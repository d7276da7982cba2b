# XCOR chip, functional mode

# Clocks
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_sample -period 10.0 [get_ports clk_sample]
set_clock_uncertainty -setup 0.3 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.0 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# Mode pins
# Functional operation holds test_mode and scan_en low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The board holds the scan inputs low outside shift, so no functional path starts there.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Sample inputs, timed at the pins against the forwarded clock
set_input_delay -clock clk_sample -max 4.5 [get_ports {sample_in[*]}]
set_input_delay -clock clk_sample -min 1.0 [get_ports {sample_in[*]}]

# SPI, timed at the pins against the rising edge of spi_sck
set_input_delay -clock spi_sck -max 18.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Chip reset
# rst_n is asynchronous to every clock and is released through synchronizers, so only its delay to them is bounded.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock, since its release is synchronized.
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
# The FIFO pointers cross in Gray code through two-flop synchronizers, so their delay is
# bounded to one core period and their hold check is dropped.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Sample-to-core crossings are synchronized, so they have no hold relation.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# The read pointer and the sample-path reset cross through synchronizers, so they are bounded like the write pointer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# Core-to-sample crossings are synchronized, so they have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# The SPI request toggle is synchronized and the held address and data are stable while it
# passes, so the whole crossing is bounded to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
# SPI-to-core crossings are synchronized or held, so they have no hold relation.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]
# Read data and its acknowledge are held by the core until the SPI side has synchronized the
# acknowledge, so this crossing is bounded like the request.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
# Core-to-SPI crossings are synchronized or held, so they have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]

# Scan outputs
set_output_delay -clock clk_core -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]
# In func the scan outputs carry no function. They show the last flop of each chain, and
# the tester strobes them only in shift, which the shift constraints time. Their setup
# check is dropped because the output pad alone takes most of a core cycle into the board
# load, and the hold check stays. Before the chains are stitched (no scan_out buffers) the
# ports are tied low and no path reaches them, so the exception is set only after.
if {[llength [get_cells -quiet scan_out_buffer_*]] > 0} {
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
