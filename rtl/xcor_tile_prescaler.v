// Gated prescaler

module xcor_tile_prescaler #(
  parameter BITS = 10
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             agree,
  input             capture,
  output [BITS-1:0] count
);

  localparam LOW_BITS  = BITS / 2;
  localparam HIGH_BITS = BITS - LOW_BITS;

  reg  [LOW_BITS-1:0]  count_low;
  reg  [HIGH_BITS-1:0] count_high;
  wire                 carry;
  wire                 low_clk;
  wire                 high_clk;

  assign carry = agree & (&count_low);

  // Gate each half of the count
  // The low half changes only on an agreement or a capture, and the high half only
  // on a capture or a carry out of the low half. The gates are open during reset, so
  // that the first clock edge resets every flop whatever the gates held before.
  xcor_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (agree | capture | ~rst_n),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  xcor_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (carry | capture | ~rst_n),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  // Count, or restart from this cycle's agreement on a capture
  always @(posedge low_clk or negedge rst_n) begin
    if (!rst_n)
      count_low <= {LOW_BITS{1'b0}};
    else if (capture)
      count_low <= {{(LOW_BITS-1){1'b0}}, agree};
    else
      count_low <= count_low + {{(LOW_BITS-1){1'b0}}, agree};
  end

  always @(posedge high_clk or negedge rst_n) begin
    if (!rst_n)
      count_high <= {HIGH_BITS{1'b0}};
    else if (capture)
      count_high <= {HIGH_BITS{1'b0}};
    else
      count_high <= count_high + {{(HIGH_BITS-1){1'b0}}, carry};
  end

  assign count = {count_high, count_low};

endmodule
