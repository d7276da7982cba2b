// Round-robin read arbiter

module xcor_delay_arbiter (
  input         clk,
  input         rst_n,
  input  [15:0] request,
  output [15:0] grant
);

  // Prefer requests above the last grant
  reg  [15:0] mask;
  wire [15:0] masked;
  wire [15:0] pick_masked;
  wire [15:0] pick_any;
  wire [15:0] pick;

  assign masked      = request & mask;
  assign pick_masked = masked & (~masked + 16'd1);
  assign pick_any    = request & (~request + 16'd1);
  assign pick        = (masked != 16'd0) ? pick_masked : pick_any;

  // Move the mask past the grant
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= 16'hffff;
    end else if (pick != 16'd0) begin
      mask <= ~(pick | (pick - 16'd1));
    end
  end

  assign grant = pick;

endmodule
