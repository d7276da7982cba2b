// Register block reset-release testbench

`timescale 1ns/1ps

module xcor_regs_tb;

  localparam [15:0] ADDR_ID = 16'h0000;
  localparam [15:0] ADDR_CTRL = 16'h0001;
  localparam [15:0] ADDR_DELAY = 16'h0100;
  localparam [31:0] ID_VALUE = 32'h58434F52;
  localparam integer WORD_CYCLES = 12;
  localparam integer SETTLE_CYCLES = 16;
  localparam integer RESET_CYCLES = 4;
  localparam longint WATCHDOG_NS = 200000;

  // Ports
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          spi_active = 1'b0;
  reg          request = 1'b0;
  reg  [15:0]  hold_addr = 16'd0;
  reg  [31:0]  hold_data = 32'd0;
  reg          hold_write = 1'b0;
  wire [31:0]  read_data;
  wire         read_ack;
  wire         reg_wr;
  wire [15:0]  reg_addr;
  wire [31:0]  reg_wdata;
  wire [3:0]   tile_rd_en;
  wire [7:0]   tile_rd_addr;
  wire         ctrl_run;

  xcor_regs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .spi_active     (spi_active),
    .request        (request),
    .hold_addr      (hold_addr),
    .hold_data      (hold_data),
    .hold_write     (hold_write),
    .read_data      (read_data),
    .read_ack       (read_ack),
    .load_guard     (1'b0),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .timer_rdata    (32'd0),
    .crossbar_rdata (32'd0),
    .delay_rdata    (32'd0),
    .tile_rd_en     (tile_rd_en),
    .tile_rd_addr   (tile_rd_addr),
    .tile_rd_data   ({4{32'hA5C3_0F96}}),
    .ctrl_run       (ctrl_run)
  );

  string case_name = "reset";
  real period_ns;

  task automatic fail(input string reason);
    $display("BENCH FAIL case=%0s %0s", case_name, reason);
    $fatal(1);
  endtask

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Record bus activity
  integer    writes = 0;
  integer    tile_reads = 0;
  reg [15:0] write_addr;
  reg [31:0] write_data;

  always @(posedge clk) begin
    if (rst_n && reg_wr) begin
      writes = writes + 1;
      write_addr = reg_addr;
      write_data = reg_wdata;
      $display("  reg_wr addr %04h data %08h", reg_addr, reg_wdata);
    end
    if (rst_n && tile_rd_en != 4'd0)
      tile_reads = tile_reads + 1;
  end

  // Step to just after a rising edge, as the SPI side's flops would change
  task automatic step(input integer cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns / 8.0);
  endtask

  // Put a word into the holding register and flip the request toggle
  task automatic post_word(input [15:0] addr, input [31:0] data, input write);
    hold_addr = addr;
    hold_data = data;
    hold_write = write;
    request = ~request;
  endtask

  // Run one interrupted burst around the release of rst_n
  // Times are in core cycles from the release: the earlier words start at
  // first_word, the flag falls at flag_fall and the last word's toggle is
  // seen shift cycles after the flag (negative: before it).
  task automatic interrupted_burst(input string name, input integer words, input integer first_word,
                                   input integer flag_fall, input integer shift);
    integer time_step;
    integer toggle_at;
    integer word;
    integer last;
    begin
      case_name = name;
      $display("case %0s: %0d earlier words, flag falls at %0d, toggle %0d cycles after it",
               name, words, flag_fall, shift);

      // assert reset inside the transaction
      rst_n = 1'b0;
      request = 1'b0;
      spi_active = 1'b1;
      step(RESET_CYCLES);
      writes = 0;
      tile_reads = 0;

      // release reset and finish the burst
      toggle_at = flag_fall + shift;
      last = (toggle_at > flag_fall) ? toggle_at : flag_fall;
      word = 0;
      for (time_step = -2; time_step <= last; time_step = time_step + 1) begin
        if (time_step == 0)
          rst_n = 1'b1;
        if (word < words && time_step == first_word + word * WORD_CYCLES) begin
          post_word(ADDR_DELAY + 16'(word), 32'h0000_0100 + word, 1'b1);
          word = word + 1;
        end
        if (time_step == toggle_at)
          post_word(ADDR_CTRL, 32'h0000_0001, 1'b1);
        if (time_step == flag_fall)
          spi_active = 1'b0;
        step(1);
      end
      step(SETTLE_CYCLES);

      // check that nothing of the burst was served
      if (writes != 0)
        fail($sformatf("%0d register writes from the interrupted burst, last to %04h", writes, write_addr));
      if (tile_reads != 0)
        fail("tile read from the interrupted burst");
      if (ctrl_run !== 1'b0)
        fail("CTRL.RUN set by the interrupted burst");
      if (read_ack !== 1'b0)
        fail("read_ack toggled for the interrupted burst");
      $display("case %0s: interrupted burst discarded", name);

      // serve a normal write
      spi_active = 1'b1;
      step(3);
      post_word(ADDR_CTRL, 32'h0000_0001, 1'b1);
      step(1);
      spi_active = 1'b0;
      step(SETTLE_CYCLES);
      if (writes != 1)
        fail($sformatf("%0d register writes for one normal write", writes));
      if (write_addr !== ADDR_CTRL || write_data !== 32'h0000_0001)
        fail($sformatf("normal write went to %04h with %08h", write_addr, write_data));
      if (ctrl_run !== 1'b1)
        fail("CTRL.RUN not set by the normal write");
      if (read_ack !== request)
        fail("read_ack does not follow the normal write");

      // serve a normal read
      spi_active = 1'b1;
      step(3);
      post_word(ADDR_ID, 32'd0, 1'b0);
      step(SETTLE_CYCLES);
      spi_active = 1'b0;
      step(2);
      if (read_ack !== request)
        fail("read_ack does not follow the normal read");
      if (read_data !== ID_VALUE)
        fail($sformatf("ID read returned %08h", read_data));
      if (writes != 1)
        fail("register write during the read");
      $display("case %0s: next write and read served", name);
    end
  endtask

  initial begin
    step(2);

    // flag seen falling well after release, toggle before, with or after it
    interrupted_burst("late_toggle_before", 2, 3, 30, -1);
    interrupted_burst("late_toggle_with", 2, 3, 30, 0);
    interrupted_burst("late_toggle_after_1", 2, 3, 30, 1);
    interrupted_burst("late_toggle_after_2", 2, 3, 30, 2);

    // burst ends close to the release, before the flag was seen high
    interrupted_burst("release_toggle_with", 0, 0, 0, 0);
    interrupted_burst("release_toggle_after_1", 0, 0, 0, 1);
    interrupted_burst("before_release_toggle_after_1", 0, 0, -1, 1);
    interrupted_burst("early_toggle_after_2", 0, 0, 1, 2);
    interrupted_burst("one_word_toggle_after_1", 1, 2, 4, 1);

    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

endmodule
