// Reset synchronizer

module xcor_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_n_out
);

  reg meta;
  reg sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Bypass in test mode so that the tester controls the reset
  assign rst_n_out = test_mode ? rst_n : sync;

endmodule
