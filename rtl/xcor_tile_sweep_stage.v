// Gated sweep mux register

module xcor_tile_sweep_stage #(
  parameter BITS = 10
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input  [BITS-1:0] next,
  output [BITS-1:0] value
);

  localparam LOW_BITS  = BITS / 2;
  localparam HIGH_BITS = BITS - LOW_BITS;

  reg  [LOW_BITS-1:0]  value_low;
  reg  [HIGH_BITS-1:0] value_high;
  wire                 low_clk;
  wire                 high_clk;

  // Gate each half
  // The register reads zero outside its capture cycles, so a half needs its clock
  // only while its next value or its own value is nonzero. Two gates keep each
  // gated net within the fanout limit of eight.
  xcor_clock_gate u_low_gate (
    .clk         (clk),
    .enable      ((|next[LOW_BITS-1:0]) | (|value_low) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  xcor_clock_gate u_high_gate (
    .clk         (clk),
    .enable      ((|next[BITS-1:LOW_BITS]) | (|value_high) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always @(posedge low_clk or negedge rst_n) begin
    if (!rst_n)
      value_low <= {LOW_BITS{1'b0}};
    else
      value_low <= next[LOW_BITS-1:0];
  end

  always @(posedge high_clk or negedge rst_n) begin
    if (!rst_n)
      value_high <= {HIGH_BITS{1'b0}};
    else
      value_high <= next[BITS-1:LOW_BITS];
  end

  assign value = {value_high, value_low};

endmodule
