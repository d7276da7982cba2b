// Tile four-state reset testbench

`timescale 1ns/1ps

module xcor_tile_fourstate_tb;

  localparam real PERIOD_NS = 7.5;
  localparam integer RESET_CYCLES = 8;
  localparam integer RUN_CYCLES = 48;
  localparam integer MAX_REPORTS = 8;

  // Ports
  reg         clk = 1'b0;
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
    .clk         (clk),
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Drive the taps with a known pattern
  reg [31:0] pattern = 32'h1D87_2B41;

  always @(negedge clk) begin
    pattern = pattern ^ (pattern << 13);
    pattern = pattern ^ (pattern >> 17);
    pattern = pattern ^ (pattern << 5);
    row_tap = pattern[15:0];
    col_tap_i = pattern[23:16];
    col_tap_q = pattern[31:24];
  end

  // Check one output for X or Z
  integer cycle = 0;
  integer checks = 0;
  integer unknowns = 0;

  task check(input string name, input [31:0] value, input integer width);
    integer bit_index;
    begin
      checks = checks + 1;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          unknowns = unknowns + 1;
          if (unknowns <= MAX_REPORTS && width == 1)
            $display("cycle %0d: %0s is %b", cycle, name, value[bit_index]);
          else if (unknowns <= MAX_REPORTS)
            $display("cycle %0d: %0s[%0d] is %b", cycle, name, bit_index, value[bit_index]);
        end
      end
    end
  endtask

  // Check the outputs before every rising edge once reset has acted
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > 2) begin
      check("rd_data", rd_data, 32);
      check("scan_out", {30'd0, scan_out}, 2);
    end
  end

  initial begin
    $display("tile: rst_n asserted, clock running");
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 8.0);
    rst_n = 1'b1;
    $display("tile: rst_n released at cycle %0d", cycle);
    repeat (RUN_CYCLES / 2) @(posedge clk);
    $display("tile: cycle %0d, %0d checks, %0d unknown bits so far", cycle, checks, unknowns);
    repeat (RUN_CYCLES / 2) @(posedge clk);
    @(negedge clk);
    $display("tile: cycle %0d, %0d checks, %0d unknown bits", cycle, checks, unknowns);
    if (unknowns != 0)
      $display("BENCH FAIL %0d unknown output bits after reset", unknowns);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
