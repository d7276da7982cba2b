// Delay history SRAM

module xcor_sram_256x16 (
  input         clk,
  input         rst_n,
  input         rd_en,
  input  [7:0]  rd_addr,
  output [15:0] rd_data,
  input         wr_en,
  input  [7:0]  wr_addr,
  input  [15:0] wr_data
);

  wire [15:0] dout;

  // Port A reads, port B writes
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_en),
    .A_ADDR      (rd_addr),
    .A_DIN       (16'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (wr_en),
    .B_WEN       (wr_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // Register read data at the pins
  // The macro's clock-to-output leaves too little of the cycle for logic.
  reg [15:0] data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= 16'd0;
    end else begin
      data <= dout;
    end
  end

  assign rd_data = data;

endmodule
