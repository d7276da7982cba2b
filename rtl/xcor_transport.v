// Transport register beside a tile

module xcor_transport (
  input         clk,
  input         rst_n,
  input  [15:0] x_row,
  input  [7:0]  x_col_i,
  input  [7:0]  x_col_q,
  input         x_valid,
  input         x_sweep,
  input         x_frame,
  input         read_en,
  input  [7:0]  read_addr,
  output [31:0] read_data,
  output [15:0] row_tap,
  output [7:0]  col_tap_i,
  output [7:0]  col_tap_q,
  output        tap_valid,
  output        sweep_start,
  output        frame_start,
  output        rd_en,
  output [7:0]  rd_addr,
  input  [31:0] rd_data
);

  // Register the lanes and marks at T
  reg [15:0] row_t;
  reg [7:0]  col_i_t;
  reg [7:0]  col_q_t;
  reg        valid_t;
  reg        sweep_t;
  reg        frame_t;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_t   <= 16'd0;
      col_i_t <= 8'd0;
      col_q_t <= 8'd0;
      valid_t <= 1'b0;
      sweep_t <= 1'b0;
      frame_t <= 1'b0;
    end else begin
      row_t   <= x_row;
      col_i_t <= x_col_i;
      col_q_t <= x_col_q;
      valid_t <= x_valid;
      sweep_t <= x_sweep;
      frame_t <= x_frame;
    end
  end

  assign row_tap     = row_t;
  assign col_tap_i   = col_i_t;
  assign col_tap_q   = col_q_t;
  assign tap_valid   = valid_t;
  assign sweep_start = sweep_t;
  assign frame_start = frame_t;

  // Register the readout request and its data
  reg        request_t;
  reg [7:0]  addr_t;
  reg [31:0] data_t;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_t <= 1'b0;
      addr_t    <= 8'd0;
      data_t    <= 32'd0;
    end else begin
      request_t <= read_en;
      addr_t    <= read_addr;
      data_t    <= rd_data;
    end
  end

  assign rd_en     = request_t;
  assign rd_addr   = addr_t;
  assign read_data = data_t;

endmodule
