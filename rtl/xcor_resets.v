// Reset synchronizers

module xcor_resets (
  input  clk_core,
  input  clk_sample,
  input  rst_n,
  input  test_mode,
  input  sample_enable,
  output core_rst_n,
  output sample_rst_n,
  output fifo_rst_n
);

  // Release the core and the tiles
  xcor_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Hold the sample path in reset while the frame timer is idle
  // Both FIFO sides share this reset so that both pointers restart at zero.
  // sample_enable comes straight from a flop, so the gate cannot glitch.
  wire path_rst_n;

  assign path_rst_n = rst_n & (sample_enable | test_mode);

  xcor_reset_sync u_sample_reset (
    .clk       (clk_sample),
    .rst_n     (path_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_rst_n)
  );

  xcor_reset_sync u_fifo_reset (
    .clk       (clk_core),
    .rst_n     (path_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_rst_n)
  );

endmodule
