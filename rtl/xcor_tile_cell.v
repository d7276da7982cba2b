// Correlator cell

module xcor_tile_cell #(
  parameter PRESCALE_BITS = 10
) (
  input                      clk,
  input                      rst_n,
  input                      a,
  input                      b_i,
  input                      b_q,
  input                      valid,
  input                      capture_ii,
  input                      capture_iq,
  output [PRESCALE_BITS-1:0] count_ii,
  output [PRESCALE_BITS-1:0] count_iq
);

  reg                     agree_ii;
  reg                     agree_iq;
  reg [PRESCALE_BITS-1:0] prescale_ii;
  reg [PRESCALE_BITS-1:0] prescale_iq;

  // Agreement register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agree_ii <= 1'b0;
      agree_iq <= 1'b0;
    end else begin
      agree_ii <= valid & ~(a ^ b_i);
      agree_iq <= valid & ~(a ^ b_q);
    end
  end

  // Prescalers
  // The capture cycle restarts the count with that cycle's agreement bit, so no agreement is lost.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_ii <= {PRESCALE_BITS{1'b0}};
      prescale_iq <= {PRESCALE_BITS{1'b0}};
    end else begin
      if (capture_ii)
        prescale_ii <= {{(PRESCALE_BITS-1){1'b0}}, agree_ii};
      else
        prescale_ii <= prescale_ii + {{(PRESCALE_BITS-1){1'b0}}, agree_ii};
      if (capture_iq)
        prescale_iq <= {{(PRESCALE_BITS-1){1'b0}}, agree_iq};
      else
        prescale_iq <= prescale_iq + {{(PRESCALE_BITS-1){1'b0}}, agree_iq};
    end
  end

  assign count_ii = prescale_ii;
  assign count_iq = prescale_iq;

endmodule
