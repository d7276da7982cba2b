// Tile four-state reset testbench

`timescale 1ns/1ps

module xcor_tile_fourstate_tb;

  localparam real CORE_PERIOD_NS = 7.5;
  localparam real RELEASE_NS = CORE_PERIOD_NS / 8.0;
  localparam integer RESET_CYCLES = 8;
  localparam integer RUN_CYCLES = 48;
  localparam integer MAX_REPORTS = 8;
  localparam LEVEL = "tile";
  localparam CYCLE_NAME = "cycle";
  localparam CLOCK_NOTE = "clock running";
  localparam FAIL_NOTE = "unknown output bits after reset";

  // Ports
  reg         clk_core = 1'b0;
  reg         rst_n = 1'b0;
  reg         fold = 1'b0;
  reg  [15:0] row_tap = 16'h0000;
  reg  [7:0]  col_tap_i = 8'h00;
  reg  [7:0]  col_tap_q = 8'h00;
  reg         tap_valid = 1'b0;
  reg         sweep_start = 1'b0;
  reg         frame_start = 1'b0;
  reg         rd_en = 1'b0;
  reg  [7:0]  rd_addr = 8'h00;
  reg         scan_en = 1'b0;
  reg  [1:0]  scan_in = 2'b00;
  wire [31:0] rd_data;
  wire [1:0]  scan_out;

  xcor_tile dut (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .fold        (fold),
    .row_tap     (row_tap),
    .col_tap_i   (col_tap_i),
    .col_tap_q   (col_tap_q),
    .tap_valid   (tap_valid),
    .sweep_start (sweep_start),
    .frame_start (frame_start),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Drive the taps with a known pattern
  reg [31:0] pattern = 32'h1D87_2B41;

  always @(negedge clk_core) begin
    pattern = next_pattern(pattern);
    row_tap = pattern[15:0];
    col_tap_i = pattern[23:16];
    col_tap_q = pattern[31:24];
  end

  `include "fourstate_bench.vh"

  // Check the outputs
  task check_outputs;
    begin
      check("rd_data", rd_data, 32);
      check("scan_out", {30'd0, scan_out}, 2);
    end
  endtask

endmodule
