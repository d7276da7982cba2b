// Frame timer and STATUS

module xcor_frame_timer (
  input         clk,
  input         rst_n,
  input         ctrl_run,
  input         sample_read,
  input         overflow,
  input         r_frame_start,
  input         reg_wr,
  input  [15:0] reg_addr,
  input  [31:0] reg_wdata,
  output [31:0] reg_rdata,
  output        sample_enable,
  output        sweep_start,
  output        frame_start,
  output        running,
  output        config_load,
  output        load_guard
);

  localparam [1:0] S_IDLE = 2'd0;
  localparam [1:0] S_FILL = 2'd1;
  localparam [1:0] S_RUN  = 2'd2;
  localparam [1:0] S_STOP = 2'd3;

  // Start-up fill in samples (load point B + 481, frame 0 at B + 481 + 128)
  localparam [9:0] LOAD_SAMPLE  = 10'd521;
  localparam [9:0] START_SAMPLE = 10'd649;

  // Sweep cycles, counted one cycle ahead of the registered outputs
  // The load point falls on sweep cycle 352, 160 cycles before the next mark.
  localparam [8:0] LOAD_CYCLE = 9'd351;
  localparam [8:0] LAST_CYCLE = 9'd511;

  // Hold off register writes around every load point
  // A write that lands 16 or more cycles away from the load point reaches the
  // pending registers of every unit on the same side of it, so all units and
  // the CHANGED flag agree on the frame that takes it. CTRL is never held.
  localparam [9:0] GUARD_FIRST = 10'd505;
  localparam [9:0] GUARD_LAST  = 10'd537;
  localparam [8:0] GUARD_START = 9'd335;
  localparam [8:0] GUARD_END   = 9'd367;

  localparam [15:0] ADDR_STATUS    = 16'h0002;
  localparam [15:0] ADDR_FRAME_LEN = 16'h0003;
  localparam [22:0] FRAME_LEN_RESET = 23'd1024;

  // Decode register writes
  wire        delay_space;
  wire        row_space;
  wire        col_space;
  wire        write_frame_len;
  wire        write_config;
  wire [22:0] frame_len_value;

  assign delay_space     = (reg_addr[15:5] == 11'h008);
  assign row_space       = (reg_addr[15:6] == 10'h008);
  assign col_space       = (reg_addr[15:5] == 11'h018);
  assign write_frame_len = reg_wr & (reg_addr == ADDR_FRAME_LEN);
  assign write_config    = reg_wr & (delay_space | row_space | col_space);
  assign frame_len_value = (reg_wdata[22:0] == 23'd0) ? 23'd1 : reg_wdata[22:0];

  // Hold pending FRAME_LEN
  reg [22:0] frame_len_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_len_pending <= FRAME_LEN_RESET;
    end else if (write_frame_len) begin
      frame_len_pending <= frame_len_value;
    end
  end

  // Sequence the frames
  // fifo_run has a flop of its own because it gates the sample path reset, and
  // a decode of the state bits could glitch.
  reg  [1:0]  state;
  reg         fifo_run;
  reg  [9:0]  sample_count;
  reg  [8:0]  sweep_cycle;
  reg  [22:0] sweeps_left;
  reg  [22:0] frame_len_next;
  reg         mark_sweep;
  reg         mark_frame;
  reg         mark_running;
  reg         load;
  reg         guard;
  reg         first_frame;

  wire        last_sweep;
  wire        fill_guard;
  wire        run_guard;

  assign last_sweep = (sweeps_left == 23'd0);
  assign fill_guard = (state == S_FILL) & (sample_count >= GUARD_FIRST) & (sample_count <= GUARD_LAST);
  assign run_guard  = (state == S_RUN) & last_sweep & (sweep_cycle >= GUARD_START) & (sweep_cycle <= GUARD_END);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      fifo_run       <= 1'b0;
      sample_count   <= 10'd0;
      sweep_cycle    <= 9'd0;
      sweeps_left    <= 23'd0;
      frame_len_next <= FRAME_LEN_RESET;
      mark_sweep     <= 1'b0;
      mark_frame     <= 1'b0;
      mark_running   <= 1'b0;
      load           <= 1'b0;
      guard          <= 1'b0;
      first_frame    <= 1'b0;
    end else begin
      mark_sweep <= 1'b0;
      mark_frame <= 1'b0;
      load       <= 1'b0;
      guard      <= fill_guard | run_guard;
      case (state)
        S_IDLE: begin
          sample_count <= 10'd0;
          if (ctrl_run) begin
            state    <= S_FILL;
            fifo_run <= 1'b1;
          end
        end
        S_FILL: begin
          if (!ctrl_run) begin
            state    <= S_IDLE;
            fifo_run <= 1'b0;
          end else if (sample_read) begin
            sample_count <= sample_count + 10'd1;
            if (sample_count == LOAD_SAMPLE) begin
              load           <= 1'b1;
              frame_len_next <= frame_len_pending;
            end
            if (sample_count == START_SAMPLE) begin
              state        <= S_RUN;
              mark_sweep   <= 1'b1;
              mark_frame   <= 1'b1;
              mark_running <= 1'b1;
              first_frame  <= 1'b1;
              sweep_cycle  <= 9'd0;
              sweeps_left  <= frame_len_next - 23'd1;
            end
          end
        end
        S_RUN: begin
          sweep_cycle <= sweep_cycle + 9'd1;
          if (last_sweep && (sweep_cycle == LOAD_CYCLE)) begin
            load           <= 1'b1;
            frame_len_next <= frame_len_pending;
          end
          if (sweep_cycle == LAST_CYCLE) begin
            mark_sweep <= 1'b1;
            if (last_sweep) begin
              mark_frame   <= 1'b1;
              mark_running <= ctrl_run;
              first_frame  <= 1'b0;
              sweeps_left  <= frame_len_next - 23'd1;
              if (!ctrl_run) begin
                state <= S_STOP;
              end
            end else begin
              sweeps_left <= sweeps_left - 23'd1;
            end
          end
        end
        default: begin
          sweep_cycle <= sweep_cycle + 9'd1;
          if (sweep_cycle == LAST_CYCLE) begin
            state    <= S_IDLE;
            fifo_run <= 1'b0;
          end
        end
      endcase
    end
  end

  assign sample_enable = fifo_run;
  assign sweep_start   = mark_sweep;
  assign frame_start   = mark_frame;
  assign running       = mark_running;
  assign config_load   = load;
  assign load_guard    = guard;

  // Track configuration changes
  reg dirty;
  reg load_changed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty        <= 1'b0;
      load_changed <= 1'b0;
    end else if (load) begin
      load_changed <= dirty;
      dirty        <= write_config;
    end else if (write_config) begin
      dirty <= 1'b1;
    end
  end

  // Latch the change flag of the frame that starts at the mark
  reg mark_changed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_changed <= 1'b0;
    end else if (mark_frame) begin
      mark_changed <= load_changed;
    end
  end

  // Update STATUS as a frame mark that swaps the banks passes R
  // A run's frame 0 mark follows a gap, so the tiles keep their readout bank and
  // STATUS keeps describing it. The delay pipeline is far shorter than a sweep,
  // so the flags latched at the core input still belong to the mark at R.
  reg [15:0] frame_count;
  reg        frame_changed;
  reg        frame_first;
  reg        status_changed;
  reg        status_first;
  reg        status_valid;

  wire       swap_mark;

  assign swap_mark = r_frame_start & ~first_frame;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_changed <= 1'b0;
      frame_first   <= 1'b0;
    end else if (r_frame_start) begin
      frame_changed <= mark_changed;
      frame_first   <= first_frame;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count    <= 16'd0;
      status_changed <= 1'b0;
      status_first   <= 1'b0;
      status_valid   <= 1'b0;
    end else if (swap_mark) begin
      frame_count    <= frame_count + 16'd1;
      status_changed <= frame_changed;
      status_first   <= frame_first;
      status_valid   <= 1'b1;
    end
  end

  // Keep the overflow flag until reset
  wire overflow_sync;
  reg  status_overflow;

  xcor_sync u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow),
    .q     (overflow_sync)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overflow <= 1'b0;
    end else if (overflow_sync) begin
      status_overflow <= 1'b1;
    end
  end

  // Return STATUS and FRAME_LEN
  wire [31:0] status_word;
  reg  [31:0] rdata;

  assign status_word = {11'd0, status_valid, status_overflow, status_first, status_changed,
                        (state != S_IDLE), frame_count};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 32'd0;
    end else if (reg_addr == ADDR_STATUS) begin
      rdata <= status_word;
    end else if (reg_addr == ADDR_FRAME_LEN) begin
      rdata <= {9'd0, frame_len_pending};
    end else begin
      rdata <= 32'd0;
    end
  end

  assign reg_rdata = rdata;

endmodule
