// Correlator cell

module xcor_tile_cell #(
  parameter PRESCALE_BITS = 10
) (
  input                      clk,
  input                      rst_n,
  input                      scan_en,
  input                      a,
  input                      b_i,
  input                      b_q,
  input                      valid,
  input                      capture_ii,
  input                      capture_iq,
  output [PRESCALE_BITS-1:0] count_ii,
  output [PRESCALE_BITS-1:0] count_iq
);

  reg agree_ii;
  reg agree_iq;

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
  xcor_tile_prescaler #(
    .BITS (PRESCALE_BITS)
  ) u_prescale_ii (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .agree   (agree_ii),
    .capture (capture_ii),
    .count   (count_ii)
  );

  xcor_tile_prescaler #(
    .BITS (PRESCALE_BITS)
  ) u_prescale_iq (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .agree   (agree_iq),
    .capture (capture_iq),
    .count   (count_iq)
  );

endmodule
