// Delay unit

module xcor_delay (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         in_valid,
  input  [31:0] in_sample,
  input         in_sweep_start,
  input         in_frame_start,
  input         in_running,
  input         reg_wr,
  input  [15:0] reg_addr,
  input  [31:0] reg_wdata,
  output [31:0] reg_rdata,
  input         config_load,
  output [31:0] tap_i,
  output [31:0] tap_q,
  output        tap_valid,
  output        sweep_start,
  output        frame_start
);

  localparam [8:0]  DELAY_MAX  = 9'd480;
  localparam [10:0] DELAY_PAGE = 11'h008;

  // Pending delays
  wire       delay_select;
  wire       delay_write;
  wire [8:0] write_value;
  wire       pending_clk;

  assign delay_select = reg_addr[15:5] == DELAY_PAGE;
  assign delay_write  = reg_wr & delay_select;
  assign write_value  = (reg_wdata[8:0] > DELAY_MAX) ? DELAY_MAX : reg_wdata[8:0];

  // Keep the gates open during reset, so that every gated register sees a clock
  // edge while rst_n is low, whatever state it started in.
  xcor_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (delay_write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  reg [8:0] pending [0:31];

  genvar rx;
  generate
    for (rx = 0; rx < 32; rx = rx + 1) begin : g_pending
      always @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
          pending[rx] <= 9'd0;
        end else if (delay_write && (reg_addr[4:0] == rx)) begin
          pending[rx] <= write_value;
        end
      end
    end
  endgenerate

  // Read back pending delays
  reg [8:0] read_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= 9'd0;
    end else if (delay_select) begin
      read_value <= pending[reg_addr[4:0]];
    end else begin
      read_value <= 9'd0;
    end
  end

  assign reg_rdata = {23'd0, read_value};

  // Choose the delay set
  // The two sets take turns as active and next. A frame mark switches sets only
  // if a load came since the last switch, so a mark without a load keeps the
  // delays.
  reg  active_set;
  reg  next_loaded;
  wire switch_set;
  wire sample_set;

  assign switch_set = in_frame_start & next_loaded;
  assign sample_set = active_set ^ switch_set;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set  <= 1'b0;
      next_loaded <= 1'b0;
    end else begin
      active_set <= sample_set;
      if (config_load) begin
        next_loaded <= 1'b1;
      end else if (switch_set) begin
        next_loaded <= 1'b0;
      end
    end
  end

  // Load the next set
  wire set0_clk;
  wire set1_clk;

  xcor_clock_gate u_set0_gate (
    .clk         (clk),
    .enable      ((config_load & active_set) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (set0_clk)
  );

  xcor_clock_gate u_set1_gate (
    .clk         (clk),
    .enable      ((config_load & ~active_set) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (set1_clk)
  );

  reg [287:0] delay_set0;
  reg [287:0] delay_set1;

  generate
    for (rx = 0; rx < 32; rx = rx + 1) begin : g_set
      always @(posedge set0_clk or negedge rst_n) begin
        if (!rst_n) begin
          delay_set0[rx * 9 +: 9] <= 9'd0;
        end else begin
          delay_set0[rx * 9 +: 9] <= pending[rx];
        end
      end

      always @(posedge set1_clk or negedge rst_n) begin
        if (!rst_n) begin
          delay_set1[rx * 9 +: 9] <= 9'd0;
        end else begin
          delay_set1[rx * 9 +: 9] <= pending[rx];
        end
      end
    end
  endgenerate

  wire [1:0] live;
  wire [1:0] clear;

  assign live[0]  = ~active_set | next_loaded;
  assign live[1]  = active_set | next_loaded;
  assign clear[0] = config_load & active_set;
  assign clear[1] = config_load & ~active_set;

  // Count samples per word phase
  // Receiver j of a bank starts its words at phase 2j+1, so base j is the sample
  // count less the base latency and that phase. The word that an even sample
  // completes is the sample count over 16 less one, kept in a counter of its
  // own because every window slot compares with it.
  reg [8:0] sample_count;
  reg [4:0] write_word;
  reg [8:0] base [0:7];
  wire [71:0] base_bus;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 9'd0;
      write_word   <= 5'd31;
    end else if (in_valid) begin
      sample_count <= sample_count + 9'd1;
      if (sample_count[3:0] == 4'd15) begin
        write_word <= write_word + 5'd1;
      end
    end
  end

  genvar phase;
  generate
    for (phase = 0; phase < 8; phase = phase + 1) begin : g_base
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          base[phase] <= 9'd0 - 9'd41 - 9'd2 * phase;
        end else if (in_valid) begin
          base[phase] <= base[phase] + 9'd1;
        end
      end

      assign base_bus[phase * 9 +: 9] = base[phase];
    end
  endgenerate

  // Carry marks and sets to R
  reg [5:0] valid_pipe;
  reg [5:0] sweep_pipe;
  reg [5:0] frame_pipe;
  reg [4:0] set_pipe;
  reg [4:0] count1;
  reg [4:0] count2;
  reg [4:0] count3;
  reg [4:0] count4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 6'd0;
      sweep_pipe <= 6'd0;
      frame_pipe <= 6'd0;
      set_pipe   <= 5'd0;
      count1     <= 5'd0;
      count2     <= 5'd0;
      count3     <= 5'd0;
      count4     <= 5'd0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], in_valid & in_running};
      sweep_pipe <= {sweep_pipe[4:0], in_sweep_start};
      frame_pipe <= {frame_pipe[4:0], in_frame_start};
      set_pipe   <= {set_pipe[3:0], sample_set};
      count1     <= sample_count[4:0];
      count2     <= count1;
      count3     <= count2;
      count4     <= count3;
    end
  end

  assign tap_valid   = valid_pipe[5];
  assign sweep_start = sweep_pipe[5];
  assign frame_start = frame_pipe[5];

  // Banks
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      xcor_delay_bank u_bank (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (in_valid),
        .in_bits      (in_sample[bank * 8 +: 8]),
        .sample_phase (sample_count[3:0]),
        .write_word   (write_word),
        .base         (base_bus),
        .delay_set0   (delay_set0[bank * 72 +: 72]),
        .delay_set1   (delay_set1[bank * 72 +: 72]),
        .live         (live),
        .clear        (clear),
        .tap_count    (count4),
        .tap_set      (set_pipe[3]),
        .window_set   (set_pipe[4]),
        .tap_i        (tap_i[bank * 8 +: 8]),
        .tap_q        (tap_q[bank * 8 +: 8])
      );
    end
  endgenerate

endmodule
