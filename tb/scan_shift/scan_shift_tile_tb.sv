// Tile scan shift testbench

`timescale 1ns/1ps

module scan_shift_tile_tb;

  wire       clock;
  wire [1:0] scan_in;
  wire [1:0] scan_out;

  // Hold reset inactive and the functional inputs low
  xcor_tile dut (
    .clk         (clock),
    .rst_n       (1'b1),
    .fold        (1'b0),
    .row_tap     (16'd0),
    .col_tap_i   (8'd0),
    .col_tap_q   (8'd0),
    .tap_valid   (1'b0),
    .sweep_start (1'b0),
    .frame_start (1'b0),
    .rd_en       (1'b0),
    .rd_addr     (8'd0),
    .rd_data     (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_driver #(
    .CHAINS (2)
  ) u_driver (
    .shift_clock (clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
