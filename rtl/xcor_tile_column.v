// Column of sixteen cells

module xcor_tile_column #(
  parameter PRESCALE_BITS = 10
) (
  input                          clk,
  input                          rst_n,
  input                          scan_en,
  input  [15:0]                  a,
  input  [15:0]                  b_i,
  input  [15:0]                  b_q,
  input                          valid,
  input                          capture_column,
  input  [31:0]                  capture_row,
  output [PRESCALE_BITS-1:0]     group_low,
  output [PRESCALE_BITS-1:0]     group_high
);

  wire [PRESCALE_BITS-1:0] pair_value [0:7];

  // Pairs of cells
  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_pair
      xcor_tile_pair #(
        .PRESCALE_BITS (PRESCALE_BITS)
      ) u_pair (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .a              (a[2*p+1:2*p]),
        .b_i            (b_i[2*p+1:2*p]),
        .b_q            (b_q[2*p+1:2*p]),
        .valid          (valid),
        .capture_column (capture_column),
        .capture_row    (capture_row[4*p+3:4*p]),
        .sweep_value    (pair_value[p])
      );
    end
  endgenerate

  // Group registers, rows 0-7 and 8-15
  xcor_tile_sweep_stage #(
    .BITS (PRESCALE_BITS)
  ) u_group_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .next    (pair_value[0] | pair_value[1] | pair_value[2] | pair_value[3]),
    .value   (group_low)
  );

  xcor_tile_sweep_stage #(
    .BITS (PRESCALE_BITS)
  ) u_group_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .next    (pair_value[4] | pair_value[5] | pair_value[6] | pair_value[7]),
    .value   (group_high)
  );

endmodule
