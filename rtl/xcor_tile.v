// Correlator array tile

module xcor_tile #(
  parameter PRESCALE_BITS = 10
) (
  input         clk,
  input         rst_n,
  input         fold,
  input  [15:0] row_tap,
  input  [7:0]  col_tap_i,
  input  [7:0]  col_tap_q,
  input         tap_valid,
  input         sweep_start,
  input         frame_start,
  input         rd_en,
  input  [7:0]  rd_addr,
  output [31:0] rd_data,
  input         scan_en,
  input  [1:0]  scan_in,
  output [1:0]  scan_out
);

  // Port registers
  reg [15:0] row_p;
  reg [7:0]  col_i_p;
  reg [7:0]  col_q_p;
  reg        valid_p;
  reg        rd_en_p;
  reg [7:0]  rd_addr_p;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_p     <= 16'd0;
      col_i_p   <= 8'd0;
      col_q_p   <= 8'd0;
      valid_p   <= 1'b0;
      rd_en_p   <= 1'b0;
      rd_addr_p <= 8'd0;
    end else begin
      row_p     <= row_tap;
      col_i_p   <= col_tap_i;
      col_q_p   <= col_tap_q;
      valid_p   <= tap_valid;
      rd_en_p   <= rd_en;
      rd_addr_p <= rd_addr;
    end
  end

  // Sweep and frame state
  // These registers load from the ports, so the sweep count is 0 in the cycle that holds sweep_start in P.
  reg [8:0] sweep_count;
  reg       sweeping;
  reg       first_sweep;
  reg       frame_bank;
  wire      frame_swap;

  // Swap banks only when frame_start ends a complete frame
  // The first frame_start of a run follows a gap after the stop sweep, so the
  // idle bank keeps the last complete frame through the new run's frame 0.
  assign frame_swap = frame_start & sweeping & (sweep_count == 9'd511);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 9'd0;
      sweeping    <= 1'b0;
      first_sweep <= 1'b0;
      frame_bank  <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_count <= 9'd0;
        sweeping    <= 1'b1;
        first_sweep <= frame_start;
      end else begin
        sweep_count <= sweep_count + 9'd1;
        if (sweep_count == 9'd511)
          sweeping <= 1'b0;
      end
      if (frame_swap)
        frame_bank <= ~frame_bank;
    end
  end

  // Readout bank
  // A request made 16 or more cycles after frame_start reads the frame that the mark finished.
  reg [4:0] flip_timer;
  reg       readout_bank;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_timer   <= 5'd0;
      readout_bank <= 1'b1;
    end else begin
      if (frame_swap)
        flip_timer <= 5'd16;
      else if (flip_timer != 5'd0)
        flip_timer <= flip_timer - 5'd1;
      if (flip_timer == 5'd1)
        readout_bank <= ~frame_bank;
    end
  end

  // Capture strobes
  // Prescaler a is captured at the end of sweep cycle 2a+1, so strobes are decoded one cycle ahead.
  wire        capture_next;
  reg  [7:0]  capture_column;
  reg  [31:0] capture_row;
  reg         capture_valid;
  reg  [7:0]  capture_addr;
  reg         capture_bank;
  reg         capture_first;

  assign capture_next = sweeping & ~sweep_count[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_column <= 8'd0;
      capture_row    <= 32'd0;
      capture_valid  <= 1'b0;
      capture_addr   <= 8'd0;
      capture_bank   <= 1'b0;
      capture_first  <= 1'b0;
    end else begin
      capture_column <= capture_next ? (8'd1 << sweep_count[8:6]) : 8'd0;
      capture_row    <= capture_next ? (32'd1 << sweep_count[5:1]) : 32'd0;
      capture_valid  <= capture_next;
      capture_addr   <= sweep_count[8:1];
      capture_bank   <= frame_bank;
      capture_first  <= first_sweep;
    end
  end

  // Cell array
  // With fold set, rows 8-15 form the triangle of the eight row receivers and the eight column receivers.
  wire [16*PRESCALE_BITS-1:0] group_value;

  genvar c;
  genvar r;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_column
      wire [15:0] cell_a;
      wire [15:0] cell_b_i;
      wire [15:0] cell_b_q;

      for (r = 0; r < 16; r = r + 1) begin : g_row
        if (r < 8) begin : g_square
          assign cell_a[r]   = row_p[r];
          assign cell_b_i[r] = col_i_p[c];
          assign cell_b_q[r] = col_q_p[c];
        end else if (c < r - 8) begin : g_columns
          assign cell_a[r]   = fold ? col_i_p[r-8] : row_p[r];
          assign cell_b_i[r] = col_i_p[c];
          assign cell_b_q[r] = col_q_p[c];
        end else if (c > r - 8) begin : g_rows
          assign cell_a[r]   = fold ? row_p[c] : row_p[r];
          assign cell_b_i[r] = fold ? row_p[r-8] : col_i_p[c];
          assign cell_b_q[r] = fold ? row_p[r] : col_q_p[c];
        end else begin : g_self
          assign cell_a[r]   = fold ? row_p[r-8] : row_p[r];
          assign cell_b_i[r] = fold ? row_p[r-8] : col_i_p[c];
          assign cell_b_q[r] = fold ? row_p[r] : col_q_p[c];
        end
      end

      xcor_tile_column #(
        .PRESCALE_BITS (PRESCALE_BITS)
      ) u_column (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .a              (cell_a),
        .b_i            (cell_b_i),
        .b_q            (cell_b_q),
        .valid          (valid_p),
        .capture_column (capture_column[c]),
        .capture_row    (capture_row),
        .group_low      (group_value[(2*c)*PRESCALE_BITS +: PRESCALE_BITS]),
        .group_high     (group_value[(2*c+1)*PRESCALE_BITS +: PRESCALE_BITS])
      );
    end
  endgenerate

  // Integrator and readout
  wire [31:0] host_data;

  xcor_tile_bank #(
    .PRESCALE_BITS (PRESCALE_BITS)
  ) u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .group_value   (group_value),
    .capture_valid (capture_valid),
    .capture_addr  (capture_addr),
    .capture_bank  (capture_bank),
    .capture_first (capture_first),
    .read_slot     (~sweep_count[0]),
    .host_request  (rd_en_p),
    .host_addr     (rd_addr_p),
    .host_bank     (readout_bank),
    .host_data     (host_data)
  );

  // Read data return
  // The word is taken from the bank's read register in the fifth cycle after P, whichever read slot served it.
  reg [3:0]  rd_pending;
  reg [31:0] rd_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pending <= 4'd0;
      rd_word    <= 32'd0;
    end else begin
      rd_pending <= {rd_pending[2:0], rd_en_p};
      if (rd_pending[3])
        rd_word <= host_data;
    end
  end

  assign rd_data = rd_word;

  // Scan is stitched in the flow
  assign scan_out = 2'b00;

endmodule
