// Chip four-state reset testbench

`timescale 1ns/1ps

module xcor_chip_fourstate_tb;

  localparam real CORE_PERIOD_NS = 7.5;
  localparam real SAMPLE_PERIOD_NS = 10.0;
  localparam real SPI_PERIOD_NS = 40.0;
  localparam real RELEASE_NS = 2.2;
  localparam integer RESET_CYCLES = 16;
  localparam integer RUN_CYCLES = 64;
  localparam integer MAX_REPORTS = 12;
  localparam LEVEL = "chip";
  localparam CYCLE_NAME = "core cycle";
  localparam CLOCK_NOTE = "clocks running";
  localparam FAIL_NOTE = "unknown bits on outputs or tile control pins after reset";

  // Ports
  reg  [31:0] sample_in = 32'h0000_0000;
  reg         clk_sample = 1'b0;
  reg         clk_core = 1'b0;
  reg         rst_n = 1'b0;
  reg         spi_sck = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  wire        spi_miso;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'h00;
  wire [7:0]  scan_out;

  xcor_chip dut (
    .sample_in  (sample_in),
    .clk_sample (clk_sample),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run the sample and SPI clocks
  // The SPI clock runs with spi_cs_n high, as between transactions.
  initial begin
    #(1.3);
    forever #(SAMPLE_PERIOD_NS / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    #(2.9);
    forever #(SPI_PERIOD_NS / 2.0) spi_sck = ~spi_sck;
  end

  // Drive the samples with a known pattern
  reg [31:0] pattern = 32'h6C1F_0B35;

  always @(negedge clk_sample) begin
    pattern = next_pattern(pattern);
    sample_in = pattern;
  end

  `include "fourstate_bench.vh"

  // Check the control pins of one tile
  task check_tile(input integer tile, input rst_pin, input scan_pin, input rd_pin, input valid_pin,
                  input sweep_pin, input frame_pin);
    begin
      check($sformatf("u_tile%0d.rst_n", tile), {31'd0, rst_pin}, 1);
      check($sformatf("u_tile%0d.scan_en", tile), {31'd0, scan_pin}, 1);
      check($sformatf("u_tile%0d.rd_en", tile), {31'd0, rd_pin}, 1);
      check($sformatf("u_tile%0d.tap_valid", tile), {31'd0, valid_pin}, 1);
      check($sformatf("u_tile%0d.sweep_start", tile), {31'd0, sweep_pin}, 1);
      check($sformatf("u_tile%0d.frame_start", tile), {31'd0, frame_pin}, 1);
    end
  endtask

  // Check the outputs and the tiles' control pins
  task check_outputs;
    begin
      check("spi_miso", {31'd0, spi_miso}, 1);
      check("scan_out", {24'd0, scan_out}, 8);
      check_tile(0, dut.u_tile0.rst_n, dut.u_tile0.scan_en, dut.u_tile0.rd_en, dut.u_tile0.tap_valid,
                 dut.u_tile0.sweep_start, dut.u_tile0.frame_start);
      check_tile(1, dut.u_tile1.rst_n, dut.u_tile1.scan_en, dut.u_tile1.rd_en, dut.u_tile1.tap_valid,
                 dut.u_tile1.sweep_start, dut.u_tile1.frame_start);
      check_tile(2, dut.u_tile2.rst_n, dut.u_tile2.scan_en, dut.u_tile2.rd_en, dut.u_tile2.tap_valid,
                 dut.u_tile2.sweep_start, dut.u_tile2.frame_start);
      check_tile(3, dut.u_tile3.rst_n, dut.u_tile3.scan_en, dut.u_tile3.rd_en, dut.u_tile3.tap_valid,
                 dut.u_tile3.sweep_start, dut.u_tile3.frame_start);
    end
  endtask

endmodule
