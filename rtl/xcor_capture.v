// Sample capture and clock-domain crossing

module xcor_capture (
  input         clk_sample,
  input         sample_rst_n,
  input  [31:0] sample_in,
  input         clk,
  input         fifo_rst_n,
  output        sample_read,
  output [31:0] sample,
  output        sample_valid,
  output        overflow
);

  // Capture the pads
  // The first clk_sample edge after the reset is released takes sample 0.
  reg [31:0] capture_data;
  reg        capture_valid;

  always @(posedge clk_sample or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      capture_data  <= 32'd0;
      capture_valid <= 1'b0;
    end else begin
      capture_data  <= sample_in;
      capture_valid <= 1'b1;
    end
  end

  // Cross into the core clock
  wire full;

  xcor_fifo u_fifo (
    .wr_clk   (clk_sample),
    .wr_rst_n (sample_rst_n),
    .wr_en    (capture_valid),
    .wr_data  (capture_data),
    .wr_full  (full),
    .rd_clk   (clk),
    .rd_rst_n (fifo_rst_n),
    .rd_read  (sample_read),
    .rd_data  (sample),
    .rd_valid (sample_valid)
  );

  // Flag a dropped word
  reg overflow_flag;

  always @(posedge clk_sample or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      overflow_flag <= 1'b0;
    end else if (capture_valid && full) begin
      overflow_flag <= 1'b1;
    end
  end

  assign overflow = overflow_flag;

endmodule
