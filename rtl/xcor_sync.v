// Two-flop synchronizer

module xcor_sync (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg meta;
  reg sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
