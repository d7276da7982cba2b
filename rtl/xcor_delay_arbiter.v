// Round-robin read arbiter

module xcor_delay_arbiter (
  input         clk,
  input         rst_n,
  input  [15:0] request,
  output [15:0] grant
);

  // Find the lowest request above the last grant and the lowest overall
  reg  [15:0] mask;
  wire [15:0] masked;
  wire        any_masked;
  reg  [15:0] above_masked;
  reg  [15:0] above_any;
  integer     index;

  assign masked     = request & mask;
  assign any_masked = masked != 16'd0;

  always @* begin
    above_masked[0] = 1'b0;
    above_any[0]    = 1'b0;
    for (index = 1; index < 16; index = index + 1) begin
      above_masked[index] = above_masked[index - 1] | masked[index - 1];
      above_any[index]    = above_any[index - 1] | request[index - 1];
    end
  end

  assign grant = any_masked ? (masked & ~above_masked) : (request & ~above_any);

  // Move the mask past the grant
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= 16'hffff;
    end else if (request != 16'd0) begin
      mask <= any_masked ? above_masked : above_any;
    end
  end

endmodule
