// Array tile testbench

`timescale 1ns/1ps

module xcor_tile_tb;

  localparam integer PROGRAM_DEPTH = 2048;
  localparam integer EXPECT_DEPTH = 4096;
  localparam integer SWEEP_CYCLES = 512;
  localparam integer READ_LATENCY = 6;
  localparam integer READ_SPACING = 4;
  localparam integer MAX_ERRORS = 8;
  localparam integer WATCHDOG_MARGIN = 200;

  localparam [3:0] EV_END = 4'd0;
  localparam [3:0] EV_RESET = 4'd1;
  localparam [3:0] EV_VALID = 4'd2;
  localparam [3:0] EV_DATA = 4'd3;
  localparam [3:0] EV_SWEEPS = 4'd4;
  localparam [3:0] EV_READ = 4'd5;
  localparam [3:0] EV_READS = 4'd6;
  localparam [3:0] EV_FOLD = 4'd7;
  localparam [3:0] EV_SEED = 4'd8;

  localparam [3:0] VALID_OFF = 4'd0;
  localparam [3:0] VALID_ON = 4'd1;
  localparam [3:0] VALID_RANDOM = 4'd2;
  localparam [3:0] VALID_THREE_IN_FOUR = 4'd3;
  localparam [3:0] VALID_PARITY = 4'd4;

  localparam [3:0] DATA_COMMON = 4'd1;
  localparam [3:0] DATA_MOSTLY_COMMON = 4'd2;

  localparam [3:0] READS_OFF = 4'd0;
  localparam [3:0] READS_SEQUENTIAL = 4'd1;

  localparam [3:0] EXPECT_EXACT = 4'd0;
  localparam [3:0] EXPECT_EITHER = 4'd1;

  // Ports
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         fold = 1'b0;
  reg  [15:0] row_tap = 16'd0;
  reg  [7:0]  col_tap_i = 8'd0;
  reg  [7:0]  col_tap_q = 8'd0;
  reg         tap_valid = 1'b0;
  reg         sweep_start = 1'b0;
  reg         frame_start = 1'b0;
  reg         rd_en = 1'b0;
  reg  [7:0]  rd_addr = 8'd0;
  reg         scan_en = 1'b0;
  reg  [1:0]  scan_in = 2'd0;
  wire [31:0] rd_data;
  wire [1:0]  scan_out;

  xcor_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fold        (fold),
    .row_tap     (row_tap),
    .col_tap_i   (col_tap_i),
    .col_tap_q   (col_tap_q),
    .tap_valid   (tap_valid),
    .sweep_start (sweep_start),
    .frame_start (frame_start),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Cases
  reg [63:0] program_words [0:PROGRAM_DEPTH-1];
  reg [95:0] expect_words [0:EXPECT_DEPTH-1];
  string test_name;
  real period_ns;

  // Stimulus state, kept equal to the case generator's replay
  integer cycle;
  integer program_index;
  integer expect_index;
  integer expect_count;
  reg [31:0] data_random;
  reg [31:0] ctrl_random;
  reg [3:0]  valid_mode;
  reg [3:0]  valid_param;
  reg [3:0]  data_mode;
  reg        sweeps_on;
  integer    frame_len;
  integer    next_sweep;
  integer    sweep_count;
  reg [3:0]  read_mode;
  reg [7:0]  read_addr;
  integer    read_period;
  integer    next_read;
  reg        explicit_read;
  reg [7:0]  explicit_addr;
  reg        stopping;
  integer    end_cycle;

  // Checker state
  reg [103:0] pending [$];
  reg [31:0]  held;
  integer     errors;
  integer     checked;
  integer     frames_seen;
  longint     figure_sum;
  longint     figure_cycles;
  reg         loaded = 1'b0;

  function automatic [31:0] xorshift(input [31:0] x);
    reg [31:0] y;
    begin
      y = x ^ (x << 13);
      y = y ^ (y >> 17);
      y = y ^ (y << 5);
      xorshift = y;
    end
  endfunction

  function automatic [31:0] rotl(input [31:0] x, input integer n);
    rotl = (x << n) | (x >> (32 - n));
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL test=%0s %0s", test_name, reason);
    $fatal(1);
  endtask

  task automatic mismatch(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("mismatch cycle %0d: %0s", cycle, text);
    if (errors >= MAX_ERRORS)
      fail($sformatf("%0d mismatches, stopped at cycle %0d", errors, cycle));
  endtask

  // Compare rd_data with the request due now, or with the held word
  task automatic check_output();
    reg [95:0] entry;
    reg [7:0]  addr;
    integer    issued;
    reg [3:0]  kind;
    reg [3:0]  flags;
    reg [31:0] first;
    reg [31:0] second;
    reg        matched;
    begin
      if (!rst_n) begin
        if (rd_data !== 32'd0)
          mismatch($sformatf("rd_data %08h in reset, expected 0", rd_data));
        held = 32'd0;
      end else if (pending.size() > 0 && pending[0][95:72] + READ_LATENCY == cycle) begin
        {addr, entry} = pending.pop_front();
        issued = entry[95:72];
        kind = entry[71:68];
        flags = entry[67:64];
        second = entry[63:32];
        first = entry[31:0];
        if (kind == EXPECT_EXACT)
          matched = (rd_data === first);
        else if (kind == EXPECT_EITHER)
          matched = (rd_data === first) || (rd_data === second);
        else
          matched = 1'b1;
        if (!matched) begin
          if (kind == EXPECT_EITHER)
            mismatch($sformatf("read of word %0d requested at cycle %0d returned %08h, expected %08h or %08h",
                               addr, issued, rd_data, first, second));
          else
            mismatch($sformatf("read of word %0d requested at cycle %0d returned %08h, expected %08h",
                               addr, issued, rd_data, first));
        end
        if (flags[0] && matched) begin
          figure_sum = figure_sum + rd_data;
          figure_cycles = figure_cycles + second;
        end
        held = rd_data;
        checked = checked + 1;
      end else if (rd_data !== held) begin
        mismatch($sformatf("rd_data changed from %08h to %08h without a request due", held, rd_data));
        held = rd_data;
      end
    end
  endtask

  // Apply the events of this cycle
  task automatic apply_events();
    reg [63:0] word;
    reg [3:0]  kind;
    reg [35:0] arg;
    begin
      explicit_read = 1'b0;
      while (program_index < PROGRAM_DEPTH && program_words[program_index][63:40] == cycle) begin
        word = program_words[program_index];
        kind = word[39:36];
        arg = word[35:0];
        program_index = program_index + 1;
        case (kind)
          EV_SEED: begin
            data_random = (arg[31:0] != 32'd0) ? arg[31:0] : 32'd1;
            ctrl_random = ((arg[31:0] ^ 32'h5A5A5A5A) != 32'd0) ? (arg[31:0] ^ 32'h5A5A5A5A) : 32'd1;
          end
          EV_FOLD: fold = arg[0];
          EV_RESET: begin
            rst_n = arg[0];
            if (!arg[0]) begin
              sweeps_on = 1'b0;
              read_mode = READS_OFF;
              valid_mode = VALID_OFF;
              pending.delete();
              $display("cycle %0d: rst_n asserted", cycle);
            end else begin
              $display("cycle %0d: rst_n released", cycle);
            end
          end
          EV_VALID: begin
            valid_mode = arg[3:0];
            valid_param = arg[7:4];
          end
          EV_DATA: data_mode = arg[3:0];
          EV_SWEEPS: begin
            sweeps_on = arg[0];
            frame_len = (arg[27:4] == 24'd0) ? 1 : arg[27:4];
            next_sweep = cycle;
            sweep_count = 0;
          end
          EV_READ: begin
            explicit_read = 1'b1;
            explicit_addr = arg[7:0];
          end
          EV_READS: begin
            read_mode = arg[3:0];
            read_addr = arg[11:4];
            read_period = arg[19:12];
            next_read = cycle;
          end
          EV_END: begin
            stopping = 1'b1;
            expect_count = arg[23:0];
          end
          default: fail($sformatf("unknown event %h in the cases", word));
        endcase
      end
    end
  endtask

  // Drive the ports for this cycle
  task automatic drive_inputs();
    reg [31:0] lanes;
    reg [31:0] flips;
    reg        valid;
    reg        sweep;
    reg        frame;
    reg        request;
    reg [7:0]  addr;
    begin
      data_random = xorshift(data_random);
      ctrl_random = xorshift(ctrl_random);

      // Form the lanes
      if (data_mode == DATA_COMMON) begin
        lanes = {32{data_random[0]}};
      end else if (data_mode == DATA_MOSTLY_COMMON) begin
        flips = data_random & rotl(data_random, 11) & rotl(data_random, 22);
        lanes = data_random[31] ? ~flips : flips;
      end else begin
        lanes = data_random;
      end

      valid = 1'b0;
      sweep = 1'b0;
      frame = 1'b0;
      request = 1'b0;
      addr = 8'd0;
      if (rst_n) begin
        // Issue the marks
        if (sweeps_on && cycle == next_sweep) begin
          sweep = 1'b1;
          frame = (sweep_count == 0);
          sweep_count = (sweep_count + 1) % frame_len;
          next_sweep = cycle + SWEEP_CYCLES;
        end

        // Qualify the cycle
        case (valid_mode)
          VALID_ON: valid = 1'b1;
          VALID_RANDOM: valid = (ctrl_random[3:0] < valid_param);
          VALID_THREE_IN_FOUR: valid = ((cycle + valid_param) % 4) != 0;
          VALID_PARITY: valid = ((cycle + valid_param) % 2) == 0;
          default: valid = 1'b0;
        endcase

        // Issue a read request
        if (explicit_read) begin
          request = 1'b1;
          addr = explicit_addr;
        end else if (read_mode != READS_OFF && cycle >= next_read) begin
          request = 1'b1;
          if (read_mode == READS_SEQUENTIAL) begin
            addr = read_addr;
            read_addr = read_addr + 8'd1;
            next_read = cycle + read_period;
          end else begin
            addr = ctrl_random[15:8];
            next_read = cycle + READ_SPACING + ctrl_random[5:4];
          end
        end
      end

      row_tap = lanes[15:0];
      col_tap_i = lanes[23:16];
      col_tap_q = lanes[31:24];
      tap_valid = valid;
      sweep_start = sweep;
      frame_start = frame;
      rd_en = request;
      rd_addr = addr;

      // Queue the request with its expected words
      if (request) begin
        if (expect_index >= EXPECT_DEPTH)
          fail("more requests than expected words");
        if (expect_words[expect_index][95:72] != cycle[23:0])
          fail($sformatf("request at cycle %0d, cases expect one at cycle %0d",
                         cycle, expect_words[expect_index][95:72]));
        pending.push_back({addr, expect_words[expect_index]});
        expect_index = expect_index + 1;
      end

      if (frame) begin
        $display("cycle %0d: frame %0d starts, %0d reads checked", cycle, frames_seen, checked);
        frames_seen = frames_seen + 1;
      end
    end
  endtask

  // Clock
  initial begin
    period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((end_cycle + WATCHDOG_MARGIN) * period_ns);
    fail("watchdog expired");
  end

  // Replay the case and check every cycle
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int k = 0; k < PROGRAM_DEPTH; k++)
      program_words[k] = {64{1'b1}};
    for (int k = 0; k < EXPECT_DEPTH; k++)
      expect_words[k] = {96{1'b1}};
    $readmemh($sformatf("tests/cases/tile/%0s.prog.hex", test_name), program_words);
    $readmemh($sformatf("tests/cases/tile/%0s.expect.hex", test_name), expect_words);
    if (program_words[0][39:36] != EV_SEED)
      fail("cannot read the case files");

    // Find the last cycle
    end_cycle = 0;
    for (int k = 0; k < PROGRAM_DEPTH; k++)
      if (program_words[k] != {64{1'b1}} && program_words[k][39:36] == EV_END)
        end_cycle = program_words[k][63:40];
    if (end_cycle == 0)
      fail("no end in the case program");
    $display("test %0s: %0d cycles at %0.3f ns", test_name, end_cycle + 1, period_ns);

    cycle = 0;
    program_index = 0;
    expect_index = 0;
    expect_count = -1;
    data_random = 32'd1;
    ctrl_random = 32'd1;
    valid_mode = VALID_OFF;
    valid_param = 4'd0;
    data_mode = 4'd0;
    sweeps_on = 1'b0;
    frame_len = 1;
    next_sweep = 0;
    sweep_count = 0;
    read_mode = READS_OFF;
    read_addr = 8'd0;
    read_period = READ_SPACING;
    next_read = 0;
    stopping = 1'b0;
    held = 32'd0;
    errors = 0;
    checked = 0;
    frames_seen = 0;
    figure_sum = 0;
    figure_cycles = 0;
    loaded = 1'b1;

    while (!stopping) begin
      @(negedge clk);
      check_output();
      apply_events();
      drive_inputs();
      cycle = cycle + 1;
    end
    @(negedge clk);
    check_output();

    // Report
    if (expect_index != expect_count)
      fail($sformatf("%0d requests issued, cases hold %0d", expect_index, expect_count));
    if (errors != 0)
      fail($sformatf("%0d mismatches", errors));
    $display("%0d reads checked over %0d cycles", checked, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (figure_cycles > 0)
      $display("FIGURE samples_per_kcycle %0d", (figure_sum * 1000 + figure_cycles / 2) / figure_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
