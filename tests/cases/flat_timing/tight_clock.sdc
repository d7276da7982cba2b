# Chip constraints with a core clock that no layout meets
source sdc/xcor_chip.sdc
create_clock -name clk_core -period 3.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
