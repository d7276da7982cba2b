// XCOR chip testbench
`timescale 1ns/1ps

module xcor_chip_tb;

  localparam int OPS_WORDS = 8192;
  localparam int EXPECT_WORDS = 65536;
  localparam int MAX_WORDS = 1024;
  localparam int MAX_BITS = 32 + 32 * MAX_WORDS + 8;
  localparam int MAX_RUNS = 16;
  localparam int MAX_CANDIDATES = 128;

  localparam logic [31:0] MAGIC = 32'h58434631;
  localparam logic [31:0] CS_RANDOM = 32'hFFFFFFFF;
  localparam longint SPI_PS = 40000;
  localparam longint WATCHDOG_PS = 20000000;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_TILE = 8'h03;
  localparam logic [7:0] OP_SPAN = 8'h04;
  localparam logic [7:0] OP_RAW = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_FIGURE = 8'h07;
  localparam logic [7:0] OP_END = 8'h0F;

  // Pins
  logic [31:0] sample_in = 32'd0;
  logic        clk_sample = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  xcor_chip dut (
    .sample_in  (sample_in),
    .clk_sample (clk_sample),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case files
  logic [31:0] ops [0:OPS_WORDS-1];
  logic [31:0] expected [0:EXPECT_WORDS-1];
  string       test;
  real         period_ns;
  int          candidates;
  int          first_offset;
  int          runs;
  int          rows;
  longint      end_ps;
  logic [31:0] seed;
  longint      release_ps;

  // Candidate alignments still consistent with every word read, per run
  bit          alive [0:MAX_RUNS-1][0:MAX_CANDIDATES-1];
  bit          switched [0:MAX_CANDIDATES-1];
  int          split_at [0:MAX_CANDIDATES-1];
  int          checked_words [0:MAX_RUNS-1];

  // SPI bit buffers, index k-1 for edge k
  logic        mosi_bits [0:MAX_BITS-1];
  logic        miso_bits [0:MAX_BITS-1];
  logic        miso_late [0:MAX_BITS-1];
  logic [31:0] read_words [0:MAX_WORDS-1];

  int          transactions = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic real us(longint ps);
    return real'(ps) / 1.0e6;
  endfunction

  // Report the first failure and stop every process at once
  bit failed = 1'b0;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0.3f us] %s", us(now_ps()), reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
    #1;
  endtask

  task automatic wait_until(longint t_ps);
    longint now;
    now = now_ps();
    if (t_ps > now) #(real'(t_ps - now) / 1000.0);
  endtask

  // Input change after a rising spi_sck edge, 0 to 18 ns
  function automatic real spi_delay();
    int k;
    k = $urandom % 19;
    return (k == 0) ? 0.001 : real'(k);
  endfunction

  // Clocks
  initial begin
    period_ns = 7.5;
    void'($value$plusargs("period_ns=%f", period_ns));

    // Slow the core when a run asks for it (FIFO overflow, late fetches)
    void'($value$plusargs("core_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #5.0;
    forever begin
      clk_sample = 1'b1;
      #5.0;
      clk_sample = 1'b0;
      #5.0;
    end
  end

  // Sample stream (xorshift32), new word 1.0 to 4.5 ns after each clk_sample edge
  function automatic logic [31:0] next_sample(logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  task automatic drive_samples();
    logic [31:0] state;
    real         hold;
    state = next_sample(seed);
    sample_in = state;
    forever begin
      @(posedge clk_sample);
      hold = 1.0 + 0.5 * real'($urandom % 8);
      #(hold);
      state = next_sample(state);
      sample_in = state;
    end
  endtask

  // Give rst_n and spi_cs_n an edge at the start
  // An asynchronous reset acts on its edge in simulation, so a pin that starts
  // asserted would leave flops of a stopped clock at their random start.
  initial begin
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
  end

  // rst_n pulses of the case
  task automatic drive_resets();
    int pc;
    wait_until(release_ps);
    rst_n = 1'b1;
    $display("[%0.3f us] rst_n released", us(now_ps()));
    pc = 8;
    while (ops[pc][31:24] != OP_END) begin
      case (ops[pc][31:24])
        OP_WRITE: pc += 5 + int'(ops[pc][23:0]);
        OP_READ: pc += 6 + int'(ops[pc][23:0]);
        OP_TILE: pc += 6;
        OP_SPAN: pc += 8;
        OP_RAW: pc += 3 + (int'(ops[pc][23:0]) + 31) / 32;
        OP_FIGURE: pc += 2;
        OP_RESET: begin
          wait_until(longint'(ops[pc + 1]));
          rst_n = 1'b0;
          $display("[%0.3f us] rst_n asserted", us(now_ps()));
          wait_until(longint'(ops[pc + 2]));
          rst_n = 1'b1;
          $display("[%0.3f us] rst_n released", us(now_ps()));
          pc += 3;
        end
        default: fail($sformatf("bad op 0x%02h at word %0d", ops[pc][31:24], pc));
      endcase
    end
  endtask

  // Check spi_miso at a host sample point
  task automatic check_miso(int k, logic value, bit data, string where);
    if (value !== 1'b0 && value !== 1'b1)
      fail($sformatf("spi_miso is %b %s edge %0d", value, where, k));
    if (!data && value !== 1'b0)
      fail($sformatf("spi_miso is 1 outside read data %s edge %0d", where, k));
  endtask

  // One SPI mode 0 transaction on the 40 ns grid starting at t0
  task automatic spi_transaction(longint t0, int edges, logic [31:0] cs_end, int data_from, bit check);
    longint g;
    real    d;
    bit     data;
    if (now_ps() > t0)
      fail($sformatf("schedule late by %0d ps at transaction %0d", now_ps() - t0, transactions));
    wait_until(t0);
    transactions++;
    if (check) check_miso(0, spi_miso, 1'b0, "before");
    #(spi_delay());
    spi_cs_n = 1'b0;
    spi_mosi = mosi_bits[0];
    for (int k = 1; k <= edges; k++) begin
      g = t0 + SPI_PS * k;
      wait_until(g);

      // Sample spi_miso just before the rising edge
      miso_bits[k - 1] = spi_miso;
      data = (data_from != 0) && (k >= data_from);
      if (check) begin
        check_miso(k, spi_miso, data, "at");
        if (data && k > data_from && miso_late[k - 2] !== spi_miso)
          fail($sformatf("spi_miso changed later than 20 ns after edge %0d", k - 1));
      end
      spi_sck = 1'b1;

      // Change inputs after the edge
      if (k == edges) begin
        if (cs_end == CS_RANDOM) #(spi_delay());
        else #(real'(cs_end) / 1000.0);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
      end else begin
        #(spi_delay());
        spi_mosi = mosi_bits[k];
      end

      // Launched data must be valid 20 ns after the edge
      wait_until(g + 20000);
      miso_late[k - 1] = spi_miso;
      if (check) begin
        data = (data_from != 0) && (k + 1 >= data_from);
        check_miso(k, spi_miso, data, "20 ns after");
      end
      spi_sck = 1'b0;
    end
  endtask

  task automatic put_bits(int first, logic [31:0] value, int width);
    for (int b = 0; b < width; b++)
      mosi_bits[first + b] = value[width - 1 - b];
  endtask

  task automatic clear_bits(int count);
    for (int b = 0; b < count; b++)
      mosi_bits[b] = 1'b0;
  endtask

  // Host read of count words; words cut short are not returned
  task automatic spi_read(longint t0, logic [15:0] addr, int count, logic [31:0] cs_end, int cut, bit check);
    int edges;
    if (count > MAX_WORDS) fail($sformatf("read of %0d words is longer than the bench buffers", count));
    edges = (cut != 0) ? cut : 32 + 32 * count;
    clear_bits(edges + 1);
    put_bits(0, 32'h03, 8);
    put_bits(8, {16'd0, addr}, 16);
    spi_transaction(t0, edges, cs_end, 33, check);
    for (int w = 0; w < count; w++) begin
      for (int b = 0; b < 32; b++)
        read_words[w][31 - b] = miso_bits[32 + 32 * w + b];
    end
  endtask

  function automatic string alignment(int c);
    return $sformatf("sample offset %0d, invalid phase %0d", first_offset + c / 3, c % 3 + 1);
  endfunction

  // Keep the alignments of a run that give this word
  task automatic match_word(int run, int row, logic [31:0] got, string what);
    int left;
    int first;
    first = -1;
    for (int c = 0; c < candidates; c++)
      if (alive[run][c] && first < 0) first = c;
    if (^got === 1'bx)
      fail($sformatf("%s read %h", what, got));
    left = 0;
    for (int c = 0; c < candidates; c++) begin
      if (alive[run][c] && expected[row * candidates + c] != got) alive[run][c] = 1'b0;
      if (alive[run][c]) left++;
    end
    checked_words[run]++;
    if (left == 0)
      fail($sformatf("%s read 0x%08h, model 0x%08h (%s) after %0d matching words of run %0d",
                     what, got, expected[row * candidates + first], alignment(first),
                     checked_words[run] - 1, run));
  endtask

  // Case interpreter
  task automatic run_case();
    int          pc;
    int          n;
    longint      t0;
    logic [15:0] addr;
    logic [15:0] word_addr;
    logic [31:0] mask;
    logic [31:0] cs_end;
    int          cut;
    int          run;
    int          row;
    int          row_new;
    logic [31:0] figure;
    int          low;
    int          high;
    int          left;
    real         per_kcycle;
    logic [31:0] got;
    logic [31:0] old_word;
    logic [31:0] new_word;
    pc = 8;
    forever begin
      n = int'(ops[pc][23:0]);
      case (ops[pc][31:24])

        OP_WRITE: begin
          t0 = longint'(ops[pc + 1]);
          addr = ops[pc + 2][15:0];
          cs_end = ops[pc + 3];
          cut = int'(ops[pc + 4]);
          clear_bits(24 + 32 * n + 1);
          put_bits(0, 32'h02, 8);
          put_bits(8, {16'd0, addr}, 16);
          for (int w = 0; w < n; w++)
            put_bits(24 + 32 * w, ops[pc + 5 + w], 32);
          spi_transaction(t0, (cut != 0) ? cut : 24 + 32 * n, cs_end, 0, 1'b1);
          $display("[%0.3f us] write 0x%04h, %0d word(s)%s", us(t0), addr, n,
                   (cut != 0) ? $sformatf(", cut after %0d edges", cut) : "");
          pc += 5 + n;
        end

        OP_READ: begin
          t0 = longint'(ops[pc + 1]);
          addr = ops[pc + 2][15:0];
          mask = ops[pc + 3];
          cs_end = ops[pc + 4];
          cut = int'(ops[pc + 5]);
          spi_read(t0, addr, n, cs_end, cut, mask != 0);
          for (int w = 0; w < n; w++) begin
            got = read_words[w];
            if (mask != 0 && ((got ^ ops[pc + 6 + w]) & mask) != 0)
              fail($sformatf("read 0x%04h at %0.3f us: got 0x%08h, expected 0x%08h (mask 0x%08h)",
                             addr + w, us(t0), got, ops[pc + 6 + w], mask));
            if (mask != 0 && ^(got & mask) === 1'bx)
              fail($sformatf("read 0x%04h: got 0x%08h", addr + w, got));
          end
          if (mask == 0)
            $display("[%0.3f us] read 0x%04h, %0d word(s) not compared, first 0x%08h", us(t0), addr, n,
                     read_words[0]);
          else if (n == 1)
            $display("[%0.3f us] read 0x%04h = 0x%08h ok", us(t0), addr, read_words[0]);
          else
            $display("[%0.3f us] read 0x%04h, %0d words ok", us(t0), addr, n);
          pc += 6 + n;
        end

        OP_TILE: begin
          t0 = longint'(ops[pc + 1]);
          addr = ops[pc + 2][15:0];
          run = int'(ops[pc + 3]);
          row = int'(ops[pc + 4]);
          figure = ops[pc + 5];
          spi_read(t0, addr, n, CS_RANDOM, 0, 1'b1);
          for (int w = 0; w < n; w++) begin
            word_addr = addr + 16'(w);
            match_word(run, row + w, read_words[w],
                       $sformatf("tile %0d word %0d at %0.3f us", word_addr[9:8], word_addr[7:0], us(t0)));
          end
          left = 0;
          for (int c = 0; c < candidates; c++)
            if (alive[run][c]) left++;
          word_addr = addr + 16'(n - 1);
          if (word_addr[9:8] == addr[9:8])
            $display("[%0.3f us] tile %0d words %0d..%0d of run %0d match, %0d alignment(s) left",
                     us(t0), addr[9:8], addr[7:0], word_addr[7:0], run, left);
          else
            $display("[%0.3f us] tile words 0x%04h..0x%04h of run %0d match, %0d alignment(s) left",
                     us(t0), addr, word_addr, run, left);
          if (figure[31]) begin
            got = read_words[figure[7:0]];
            per_kcycle = real'(got) * 1000.0 / (512.0 * real'(figure[30:8]));
            $display("self term %0d counts over %0d sweeps", got, figure[30:8]);
            if (per_kcycle == real'(int'(per_kcycle)))
              $display("FIGURE samples_per_kcycle %0d", int'(per_kcycle));
            else
              $display("FIGURE samples_per_kcycle %0.2f", per_kcycle);
          end
          pc += 6;
        end

        OP_SPAN: begin
          t0 = longint'(ops[pc + 1]);
          addr = ops[pc + 2][15:0];
          run = int'(ops[pc + 3]);
          row = int'(ops[pc + 4]);
          row_new = int'(ops[pc + 5]);
          low = int'(ops[pc + 6]);
          high = int'(ops[pc + 7]);
          spi_read(t0, addr, n, CS_RANDOM, 0, 1'b1);
          for (int c = 0; c < candidates; c++) begin
            switched[c] = 1'b0;
            split_at[c] = n;
          end

          // Every word comes from the old frame up to the swap and from the new one after it
          for (int w = 0; w < n; w++) begin
            got = read_words[w];
            if (^got === 1'bx) fail($sformatf("tile word read %h", got));
            for (int c = 0; c < candidates; c++) begin
              if (!alive[run][c]) continue;
              old_word = expected[(row + w) * candidates + c];
              new_word = expected[(row_new + w) * candidates + c];
              if (!switched[c] && got == old_word) continue;
              if (got == new_word) begin
                if (!switched[c]) split_at[c] = w;
                switched[c] = 1'b1;
                continue;
              end
              alive[run][c] = 1'b0;
            end
          end
          left = 0;
          for (int c = 0; c < candidates; c++) begin
            if (alive[run][c] && (split_at[c] < low || split_at[c] > high)) alive[run][c] = 1'b0;
            if (alive[run][c]) left++;
          end
          if (left == 0)
            fail($sformatf("burst of tile %0d words %0d..%0d across a swap at %0.3f us is not old words then new words",
                           addr[9:8], addr[7:0], addr[7:0] + n - 1, us(t0)));
          for (int c = 0; c < candidates; c++)
            if (alive[run][c]) begin
              $display("[%0.3f us] tile %0d words %0d..%0d: swap detected before word %0d, %0d alignment(s) left",
                       us(t0), addr[9:8], addr[7:0], addr[7:0] + n - 1, addr[7:0] + split_at[c], left);
              break;
            end
          checked_words[run] += n;
          pc += 8;
        end

        OP_RAW: begin
          t0 = longint'(ops[pc + 1]);
          cs_end = ops[pc + 2];
          clear_bits(n + 1);
          for (int b = 0; b < n; b++)
            mosi_bits[b] = ops[pc + 3 + b / 32][31 - b % 32];
          spi_transaction(t0, n, cs_end, 0, 1'b1);
          $display("[%0.3f us] raw transaction of %0d bits", us(t0), n);
          pc += 3 + (n + 31) / 32;
        end

        OP_RESET: pc += 3;

        // Bounds of the busy part of a run for the power window
        OP_FIGURE: begin
          case (n)
            1: $display("FIGURE active_from_ns %0d", ops[pc + 1]);
            2: $display("FIGURE active_to_ns %0d", ops[pc + 1]);
            default: fail($sformatf("bad figure %0d", n));
          endcase
          pc += 2;
        end

        OP_END: begin
          wait_until(longint'(ops[pc + 1]));
          for (int r = 0; r < runs; r++) begin
            if (checked_words[r] == 0) continue;
            for (int c = 0; c < candidates; c++)
              if (alive[r][c]) begin
                $display("run %0d: %0d words match the model at %s", r, checked_words[r], alignment(c));
                break;
              end
          end
          $display("%0d SPI transactions", transactions);
          return;
        end

        default: fail($sformatf("bad op 0x%02h at word %0d", ops[pc][31:24], pc));
      endcase
    end
  endtask

  // Load the case, then run it
  bit loaded = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    for (int k = 0; k < OPS_WORDS; k++) ops[k] = 32'd0;
    $readmemh({"tests/cases/chip/", test, ".hex"}, ops);
    $readmemh({"tests/cases/chip/", test, "_expect.hex"}, expected);
    if (ops[0] !== MAGIC) fail($sformatf("no case tests/cases/chip/%s.hex", test));
    candidates = int'(ops[1]);
    first_offset = int'(ops[7]);
    runs = int'(ops[2]);
    end_ps = longint'(ops[3]);
    seed = ops[4];
    release_ps = longint'(ops[5]);
    rows = int'(ops[6]);
    if (candidates > MAX_CANDIDATES || runs > MAX_RUNS || rows * candidates > EXPECT_WORDS)
      fail("case larger than the bench memories");
    for (int r = 0; r < MAX_RUNS; r++) begin
      checked_words[r] = 0;
      for (int c = 0; c < MAX_CANDIDATES; c++) alive[r][c] = 1'b1;
    end

    // Wait for the clock process to take its period
    #0;
    $display("test %s: %0.1f us, core clock %0.3f ns, %0d model rows", test, us(end_ps), period_ns, rows);
    loaded = 1'b1;

    run_case();
    $display("BENCH PASS");
    $finish;
  end

  // Separate processes rather than fork, which some Verilator output splits mishandle
  initial begin
    wait (loaded);
    drive_samples();
  end

  initial begin
    wait (loaded);
    drive_resets();
  end

  initial begin
    wait (loaded);
    wait_until(end_ps + WATCHDOG_PS);
    fail("watchdog");
  end

endmodule
