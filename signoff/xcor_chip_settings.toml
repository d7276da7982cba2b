# Correlator chip: settings shared by the release and its ECOs
patience = 4

[decks]
# The chip is far over 10,000 cells, so the extra rules are left out as at a release; each of
# their six single-core decks ran over 70 minutes on this die without finishing.
extra_rules = false

[[mode]]
name = "func"
sdc = ["sdc/xcor_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/xcor_chip_shift.sdc"]

# Delay-unit history banks
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Integrator banks inside the tiles
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Hardened tile, placed four times
[[macro]]
name = "xcor_tile"
lef = "build/xcor_tile/xcor_tile.lef"
gds = "build/xcor_tile/9_final.gds"
lib = { slow = "build/xcor_tile/xcor_tile_slow.lib", typical = "build/xcor_tile/xcor_tile_typ.lib", fast = "build/xcor_tile/xcor_tile_fast.lib" }

# Scan chains are stitched in the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL drives scan_out and the tiles' scan_in low, and the tile ignores scan_in while its scan_en is low (proved at the tile's level)"

# Clock-domain crossings
# The request and acknowledge toggles, the FIFO overflow flag and the FIFO's Gray pointers
# each enter a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["overflow_reg", "read_ack_reg", "request_reg", "u_capture.u_fifo.rd_gray[*]_reg", "u_capture.u_fifo.wr_gray[*]_reg"]
reason = "toggle handshakes between spi_sck and clk_core, the overflow flag, and the FIFO's Gray pointers"

# The sample-domain reset follows the frame timer's enable, and the SPI core ignores
# requests until spi_active has passed its own reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["sample_enable_reg", "spi_active_reg"]
reason = "enables that release a reset synchronizer in the other domain"

# spi_sck does not run around the release of rst_n: the interface serves a transaction
# whose first edge comes 60 ns or more after it, so the SPI registers take rst_n directly.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["hold_addr[*]_reg", "hold_data[*]_reg", "hold_write_reg", "request_reg", "pad_spi_miso_reg", "u_spi.*"]
reason = "the SPI clock is idle for at least 60 ns after rst_n rises, by the interface's reset rule"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "the chip reset, released through two-flop reset synchronizers in clk_core and clk_sample"

# Held data is read only after the synchronized toggle that announces it.
[[crossing]]
scheme = "qualified"
from = ["u_capture.u_fifo.word*[*]_reg"]
to = ["sample[*]_reg"]
reason = "FIFO words, read by clk_core behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["hold_addr[*]_reg", "hold_data[*]_reg", "hold_write_reg"]
reason = "SPI holding registers, stable from the request toggle until the core has served it"

[[crossing]]
scheme = "qualified"
from = ["read_data[*]_reg"]
to = ["pad_spi_miso_reg", "u_spi.shift_out[*]_reg"]
reason = "read data, stable from the core's acknowledge toggle until the SPI shift register loads it"

# Pad cells are timed and simulated from the kit's I/O Liberty
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board drivers of the clock, reset and mode pins
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk_sample"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_sck"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "sg13g2_buf_4"

# Functional inputs and spi_miso in shift, driven and strobed by the tester in the scan window
[[timing.port]]
name = "sample_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 10000

# In func the scan outputs see the same 10 pF board load as in shift.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 10000

# The output pads drive the specification's 10 pF board load. That lies within the pad's
# delay tables (up to 15 pF) but above its max_capacitance of 2.1 pF.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board load of spi_miso and scan_out is within the pad's delay tables but above its max_capacitance"
