// Pair of cells with its sweep register

module xcor_tile_pair #(
  parameter PRESCALE_BITS = 10
) (
  input                          clk,
  input                          rst_n,
  input                          scan_en,
  input  [1:0]                   a,
  input  [1:0]                   b_i,
  input  [1:0]                   b_q,
  input                          valid,
  input                          capture_column,
  input  [3:0]                   capture_row,
  output [PRESCALE_BITS-1:0]     sweep_value
);

  wire [3:0]               capture;
  wire [PRESCALE_BITS-1:0] count [0:3];

  assign capture = capture_row & {4{capture_column}};

  // Cells
  xcor_tile_cell #(
    .PRESCALE_BITS (PRESCALE_BITS)
  ) u_cell0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a          (a[0]),
    .b_i        (b_i[0]),
    .b_q        (b_q[0]),
    .valid      (valid),
    .capture_ii (capture[0]),
    .capture_iq (capture[1]),
    .count_ii   (count[0]),
    .count_iq   (count[1])
  );

  xcor_tile_cell #(
    .PRESCALE_BITS (PRESCALE_BITS)
  ) u_cell1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .a          (a[1]),
    .b_i        (b_i[1]),
    .b_q        (b_q[1]),
    .valid      (valid),
    .capture_ii (capture[2]),
    .capture_iq (capture[3]),
    .count_ii   (count[2]),
    .count_iq   (count[3])
  );

  // Sweep register
  // At most one prescaler of the pair is captured in a cycle, and the register reads zero otherwise.
  xcor_tile_sweep_stage #(
    .BITS (PRESCALE_BITS)
  ) u_sweep (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .next    ((count[0] & {PRESCALE_BITS{capture[0]}})
            | (count[1] & {PRESCALE_BITS{capture[1]}})
            | (count[2] & {PRESCALE_BITS{capture[2]}})
            | (count[3] & {PRESCALE_BITS{capture[3]}})),
    .value   (sweep_value)
  );

endmodule
