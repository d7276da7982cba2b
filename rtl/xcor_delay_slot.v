// Delay window slot

module xcor_delay_slot (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         live,
  input         clear,
  input  [8:0]  base,
  input  [8:0]  delay,
  input         grant,
  input         write_next,
  input  [4:0]  write_word,
  input         land,
  input         land_odd,
  input  [15:0] land_data,
  output        request,
  output [4:0]  fetch_word,
  output        overwrite,
  output [15:0] word_even,
  output [15:0] word_odd
);

  // Find the two words of the next position
  wire [8:0] position;

  assign position = base - delay;

  reg [3:0] need_even;
  reg [3:0] need_odd;
  reg       low_odd;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      need_even <= 4'd0;
      need_odd  <= 4'd0;
      low_odd   <= 1'b0;
    end else begin
      need_even <= position[8:5] + {3'd0, position[4]};
      need_odd  <= position[8:5];
      low_odd   <= position[4];
    end
  end

  // Compare with the words held
  reg  [3:0] tag_even;
  reg  [3:0] tag_odd;
  reg        valid_even;
  reg        valid_odd;
  wire       miss_even;
  wire       miss_odd;
  wire       fetch_odd;

  assign miss_even = ~valid_even | (tag_even != need_even);
  assign miss_odd  = ~valid_odd | (tag_odd != need_odd);
  assign fetch_odd = (miss_even & miss_odd) ? low_odd : miss_odd;

  // Register the request
  // The arbiter sees the request a cycle late. A grant takes one missing word,
  // so only a second missing word keeps the request up.
  reg requested;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= 1'b0;
    end else if (grant) begin
      requested <= live & miss_even & miss_odd;
    end else begin
      requested <= live & (miss_even | miss_odd);
    end
  end

  assign request = requested;

  // Claim the word at the grant
  // Tags change at the grant and data three cycles later, so a word in flight
  // is never asked for twice. The bank reads the claimed tag in the next
  // cycle, so a tag follows the grant even while the slot is cleared.
  reg  claim_odd;
  wire claim_clk;
  wire tag_clk;

  // Gate the claim, the tags and the valid flags
  // They change only at a grant, once for each word fetched, or at a clear. The
  // gates are open during reset, as are the window words' gates.
  xcor_clock_gate u_claim_gate (
    .clk         (clk),
    .enable      (grant | clear | ~rst_n),
    .test_enable (scan_en),
    .gclk        (claim_clk)
  );

  xcor_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (grant | ~rst_n),
    .test_enable (scan_en),
    .gclk        (tag_clk)
  );

  always @(posedge claim_clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_odd <= 1'b0;
      tag_even  <= 4'd0;
    end else if (grant) begin
      claim_odd <= fetch_odd;
      if (!fetch_odd) begin
        tag_even <= need_even;
      end
    end
  end

  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_odd <= 4'd0;
    end else if (grant & fetch_odd) begin
      tag_odd <= need_odd;
    end
  end

  assign fetch_word = claim_odd ? {tag_odd, 1'b1} : {tag_even, 1'b0};

  always @(posedge claim_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_even <= 1'b0;
      valid_odd  <= 1'b0;
    end else if (clear) begin
      valid_even <= 1'b0;
      valid_odd  <= 1'b0;
    end else if (grant) begin
      if (fetch_odd) begin
        valid_odd <= 1'b1;
      end else begin
        valid_even <= 1'b1;
      end
    end
  end

  // Flag a claim of the word that a sample in this cycle completes
  // Only the word holding the sample is compared. The word after it could
  // meet its overwrite only with a delay above 486.
  reg overwritten;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overwritten <= 1'b0;
    end else begin
      overwritten <= grant & write_next & (fetch_odd == low_odd) & ({need_odd, low_odd} == write_word);
    end
  end

  assign overwrite = overwritten;

  // Hold the window words
  wire       even_clk;
  wire       odd_clk;
  reg [15:0] data_even;
  reg [15:0] data_odd;

  xcor_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((land & ~land_odd) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (even_clk)
  );

  xcor_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      ((land & land_odd) | ~rst_n),
    .test_enable (scan_en),
    .gclk        (odd_clk)
  );

  always @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_even <= 16'd0;
    end else begin
      data_even <= land_data;
    end
  end

  always @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_odd <= 16'd0;
    end else begin
      data_odd <= land_data;
    end
  end

  assign word_even = data_even;
  assign word_odd  = data_odd;

endmodule
