# Correlator chip after its first functional ECO: the chip's limits, unchanged
kind = "block"
kit = "ihp-sg13g2"
cells = 35000

[limits]
ir_drop_pct = 2.0

# Signal wires stop at TopMetal1, and TopMetal2 carries only the power grid and the
# bond pads. The command's routing.top_layer counts ports too, and every chip port is
# the kit's bond pad on TopMetal2, so the routed chip's signal layers are held by the
# project's own target check instead of a [routing] table here.

[decks]
density = true

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# sample inputs after the forwarded clock
[[timing.port]]
name = "sample_in*"
modes = ["func"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"
against = "pin"

# SPI inputs after the rising edge of spi_sck
[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
against = "pin"

# SPI output into a 10 pF board load
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

# scan shift at 25 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 10000
against = "pin"

# one sample per receiver every valid core cycle (750 per 1000 core cycles at 100 MS/s)
[[goal]]
figure = "bench_samples_per_kcycle"
min = 749

# power on the functional workload at the typical corner, while the array integrates
# (the bench's active window, before the readout), tiles at their own runs' figure
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "+test=workload"
from_ns = "active_from_ns"
to_ns = "active_to_ns"

# the chip's power goal since release 1.1
[[goal]]
figure = "power_mw"
max = 215.0
