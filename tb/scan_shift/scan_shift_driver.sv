// Scan shift driver

`timescale 1ns/1ps

module scan_shift_driver #(
  parameter integer CHAINS = 2
) (
  output reg              shift_clock,
  output reg [CHAINS-1:0] scan_in,
  input      [CHAINS-1:0] scan_out
);

  localparam integer HALF_PERIOD = 20;
  localparam integer MAX_CYCLES = 32768;
  localparam integer MIN_WINDOW = 64;

  integer length [CHAINS];
  integer invert [CHAINS];
  integer margin;
  integer seed;
  integer cycles;
  integer failed;

  bit pattern [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];

  task automatic fail(input string reason);
    $display("BENCH FAIL %0s", reason);
    $fatal(1);
  endtask

  // Read the chain table
  task automatic read_chains();
    string name;
    if (!$value$plusargs("margin=%d", margin))
      margin = 256;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]))
        fail($sformatf("no length for chain %0d", chain));
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain]))
        invert[chain] = 0;
      if (length[chain] < 1)
        fail($sformatf("chain %0d has length %0d", chain, length[chain]));
      if (2 * length[chain] + margin > cycles)
        cycles = 2 * length[chain] + margin;
    end
    if (cycles > MAX_CYCLES)
      fail($sformatf("%0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES));
  endtask

  // Make one pseudo-random pattern of length + margin bits a chain
  task automatic make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1) ^ seed;
      if (state == 0)
        state = 32'h1;
      for (int n = 0; n < cycles; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][n] = (n < length[chain] + margin) ? state[0] : 1'b0;
      end
    end
  endtask

  // Find the shift count at which the pattern comes out, or -1
  function automatic integer observed_length(input integer chain);
    integer window;
    bit matched;
    for (int offset = 0; offset + MIN_WINDOW <= cycles; offset++) begin
      window = length[chain] + margin;
      if (offset + window > cycles)
        window = cycles - offset;
      matched = 1'b1;
      for (int n = 0; n < window && matched; n++)
        if (observed[chain][offset + n] != (pattern[chain][n] ^ invert[chain][0]))
          matched = 1'b0;
      if (matched)
        return offset;
    end
    return -1;
  endfunction

  // Compare the bits that come out after exactly length shifts
  task automatic compare_chains();
    integer errors;
    integer first;
    integer seen;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first = -1;
      for (int n = 0; n < length[chain] + margin; n++)
        if (observed[chain][length[chain] + n] != (pattern[chain][n] ^ invert[chain][0])) begin
          errors++;
          if (first < 0)
            first = n;
        end
      if (errors == 0) begin
        $display("scan_shift: chain %0d, length %0d, %0d bits compared, pass",
                 chain, length[chain], length[chain] + margin);
      end else begin
        failed++;
        seen = observed_length(chain);
        $display("scan_shift: chain %0d, length %0d, %0d of %0d bits differ (first at bit %0d), %0s, FAIL",
                 chain, length[chain], errors, length[chain] + margin, first,
                 seen < 0 ? "pattern seen at no shift count" : $sformatf("pattern seen after %0d shifts", seen));
      end
    end
  endtask

  // Shift
  // scan_in is driven and scan_out sampled while the clock is low, so after n rising
  // edges a chain of length L shows bit n - L of its pattern.
  initial begin
    shift_clock = 1'b0;
    scan_in = '0;
    read_chains();
    make_patterns();
    $display("scan_shift: %0d chains, %0d shift cycles at %0d ns, margin %0d, seed %0d",
             CHAINS, cycles, 2 * HALF_PERIOD, margin, seed);
    #(HALF_PERIOD);
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][n] = scan_out[chain];
        scan_in[chain] = pattern[chain][n];
      end
      #(HALF_PERIOD);
      shift_clock = 1'b1;
      #(HALF_PERIOD);
      shift_clock = 1'b0;
      if ((n + 1) % 1000 == 0)
        $display("scan_shift: %0d of %0d cycles", n + 1, cycles);
    end
    compare_chains();
    if (failed != 0)
      fail($sformatf("%0d of %0d chains", failed, CHAINS));
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2 * HALF_PERIOD * (MAX_CYCLES + 16));
    fail("watchdog expired");
  end

endmodule
