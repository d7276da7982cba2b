// Chip scan shift testbench

`timescale 1ns/1ps

module scan_shift_chip_tb;

  wire       clock;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  // Drive the three clocks from one waveform
  // Test mode takes every reset straight from the rst_n pad, which stays high.
  xcor_chip dut (
    .sample_in  (32'd0),
    .clk_sample (clock),
    .clk_core   (clock),
    .rst_n      (1'b1),
    .spi_sck    (clock),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_driver #(
    .CHAINS (8)
  ) u_driver (
    .shift_clock (clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
