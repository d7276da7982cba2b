// Four-state bench clock, reset and checks

  // Run the core clock
  // The including testbench declares clk_core, rst_n, a check_outputs task and the
  // parameters used here.
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  // Step the input pattern
  function [31:0] next_pattern(input [31:0] value);
    begin
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      next_pattern = value ^ (value << 5);
    end
  endfunction

  // Check one net for X or Z
  integer cycle = 0;
  integer checks = 0;
  integer unknowns = 0;

  task check(input string name, input [31:0] value, input integer width);
    integer bit_index;
    begin
      checks = checks + 1;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          unknowns = unknowns + 1;
          if (unknowns <= MAX_REPORTS && width == 1)
            $display("%0s %0d: %0s is %b", CYCLE_NAME, cycle, name, value[bit_index]);
          else if (unknowns <= MAX_REPORTS)
            $display("%0s %0d: %0s[%0d] is %b", CYCLE_NAME, cycle, name, bit_index, value[bit_index]);
        end
      end
    end
  endtask

  // Check before every rising edge once reset has acted
  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (cycle > 2)
      check_outputs;
  end

  // Hold reset, release it and run
  initial begin
    $display("%0s: rst_n asserted, %0s", LEVEL, CLOCK_NOTE);
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(RELEASE_NS);
    rst_n = 1'b1;
    $display("%0s: rst_n released at %0s %0d", LEVEL, CYCLE_NAME, cycle);
    repeat (RUN_CYCLES / 2) @(posedge clk_core);
    $display("%0s: %0s %0d, %0d checks, %0d unknown bits so far", LEVEL, CYCLE_NAME, cycle, checks, unknowns);
    repeat (RUN_CYCLES / 2) @(posedge clk_core);
    @(negedge clk_core);
    $display("%0s: %0s %0d, %0d checks, %0d unknown bits", LEVEL, CYCLE_NAME, cycle, checks, unknowns);
    if (unknowns != 0)
      $display("BENCH FAIL %0d %0s", unknowns, FAIL_NOTE);
    else
      $display("BENCH PASS");
    $finish;
  end
