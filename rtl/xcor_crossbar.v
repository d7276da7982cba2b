// Crossbar and select registers

module xcor_crossbar (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [31:0]  tap_i,
  input  [31:0]  tap_q,
  input          tap_valid,
  input          sweep_start,
  input          frame_start,
  input          config_load,
  input          reg_wr,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,
  output [63:0]  x_row,
  output [31:0]  x_col_i,
  output [31:0]  x_col_q,
  output         x_valid,
  output         x_sweep,
  output         x_frame
);

  // Reset selects: all 496 baselines over the four tiles
  function [5:0] row_reset;
    input integer index;
    integer tile;
    integer row;
    integer select;
    begin
      tile = index / 16;
      row  = index % 16;
      if (tile < 2) begin
        select = row;
      end else if (row < 8) begin
        select = 16 * (tile - 2) + row;
      end else begin
        select = 32 + 16 * (tile - 2) + row - 8;
      end
      row_reset = select[5:0];
    end
  endfunction

  function [4:0] col_reset;
    input integer index;
    integer tile;
    integer select;
    begin
      tile = index / 8;
      if (tile == 0) begin
        select = 16 + index % 8;
      end else if (tile == 2) begin
        select = 8 + index % 8;
      end else begin
        select = 24 + index % 8;
      end
      col_reset = select[4:0];
    end
  endfunction

  // Decode select writes
  wire row_space;
  wire col_space;
  wire select_write;

  assign row_space    = (reg_addr[15:6] == 10'h008);
  assign col_space    = (reg_addr[15:5] == 11'h018);
  assign select_write = reg_wr & (row_space | col_space);

  // Gate the select register clocks
  // Pending selects change on bus writes, next selects at the load point and
  // active selects at the frame mark. The gates stay open during reset so that
  // every gated flop sees a clock edge while its reset is asserted, also in
  // simulators that start the reset without a falling edge.
  wire pending_enable;
  wire next_enable;
  wire active_enable;
  wire clk_pending;
  wire clk_next;
  wire clk_active;

  assign pending_enable = select_write | ~rst_n;
  assign next_enable    = config_load | ~rst_n;
  assign active_enable  = frame_start | ~rst_n;

  xcor_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gclk        (clk_pending)
  );

  xcor_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_enable),
    .test_enable (scan_en),
    .gclk        (clk_next)
  );

  xcor_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gclk        (clk_active)
  );

  // Route the R taps into X
  // The R cycle that carries frame_start is already routed with the next
  // selects, which become active at the same edge.
  wire [63:0]  taps;
  reg  [383:0] row_pending;
  reg  [383:0] row_next;
  reg  [383:0] row_active;
  reg  [159:0] col_pending;
  reg  [159:0] col_next;
  reg  [159:0] col_active;
  reg  [63:0]  row_x;
  reg  [31:0]  col_i_x;
  reg  [31:0]  col_q_x;

  assign taps = {tap_q, tap_i};

  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : gen_row
      localparam [5:0]  RESET_SELECT = row_reset(index);
      localparam [15:0] ADDRESS      = 16'h0200 + index;

      wire [5:0] select;

      assign select = frame_start ? row_next[6 * index +: 6] : row_active[6 * index +: 6];

      always @(posedge clk_pending or negedge rst_n) begin
        if (!rst_n) begin
          row_pending[6 * index +: 6] <= RESET_SELECT;
        end else if (reg_wr && (reg_addr == ADDRESS)) begin
          row_pending[6 * index +: 6] <= reg_wdata[5:0];
        end
      end

      always @(posedge clk_next or negedge rst_n) begin
        if (!rst_n) begin
          row_next[6 * index +: 6] <= RESET_SELECT;
        end else begin
          row_next[6 * index +: 6] <= row_pending[6 * index +: 6];
        end
      end

      always @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
          row_active[6 * index +: 6] <= RESET_SELECT;
        end else begin
          row_active[6 * index +: 6] <= row_next[6 * index +: 6];
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          row_x[index] <= 1'b0;
        end else begin
          row_x[index] <= taps[select];
        end
      end
    end

    for (index = 0; index < 32; index = index + 1) begin : gen_col
      localparam [4:0]  RESET_SELECT = col_reset(index);
      localparam [15:0] ADDRESS      = 16'h0300 + index;

      wire [4:0] select;

      assign select = frame_start ? col_next[5 * index +: 5] : col_active[5 * index +: 5];

      always @(posedge clk_pending or negedge rst_n) begin
        if (!rst_n) begin
          col_pending[5 * index +: 5] <= RESET_SELECT;
        end else if (reg_wr && (reg_addr == ADDRESS)) begin
          col_pending[5 * index +: 5] <= reg_wdata[4:0];
        end
      end

      always @(posedge clk_next or negedge rst_n) begin
        if (!rst_n) begin
          col_next[5 * index +: 5] <= RESET_SELECT;
        end else begin
          col_next[5 * index +: 5] <= col_pending[5 * index +: 5];
        end
      end

      always @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
          col_active[5 * index +: 5] <= RESET_SELECT;
        end else begin
          col_active[5 * index +: 5] <= col_next[5 * index +: 5];
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          col_i_x[index] <= 1'b0;
          col_q_x[index] <= 1'b0;
        end else begin
          col_i_x[index] <= tap_i[select];
          col_q_x[index] <= tap_q[select];
        end
      end
    end
  endgenerate

  assign x_row   = row_x;
  assign x_col_i = col_i_x;
  assign x_col_q = col_q_x;

  // Register the marks alongside
  reg valid_x;
  reg sweep_x;
  reg frame_x;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_x <= 1'b0;
      sweep_x <= 1'b0;
      frame_x <= 1'b0;
    end else begin
      valid_x <= tap_valid;
      sweep_x <= sweep_start;
      frame_x <= frame_start;
    end
  end

  assign x_valid = valid_x;
  assign x_sweep = sweep_x;
  assign x_frame = frame_x;

  // Return the pending selects
  reg [31:0] rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 32'd0;
    end else if (row_space) begin
      rdata <= {26'd0, row_pending[6 * reg_addr[5:0] +: 6]};
    end else if (col_space) begin
      rdata <= {27'd0, col_pending[5 * reg_addr[4:0] +: 5]};
    end else begin
      rdata <= 32'd0;
    end
  end

  assign reg_rdata = rdata;

endmodule
