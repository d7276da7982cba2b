// Delay bank of eight receivers

module xcor_delay_bank (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         in_valid,
  input  [7:0]  in_bits,
  input  [3:0]  sample_phase,
  input  [4:0]  write_word,
  input  [71:0] base,
  input  [71:0] delay_set0,
  input  [71:0] delay_set1,
  input  [1:0]  live,
  input  [1:0]  clear,
  input  [4:0]  tap_count,
  input         tap_set,
  input         window_set,
  output [7:0]  tap_i,
  output [7:0]  tap_q
);

  // Shift in the history
  wire history_clk;

  xcor_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  reg [14:0] history [0:7];

  genvar rx;
  generate
    for (rx = 0; rx < 8; rx = rx + 1) begin : g_history
      always @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
          history[rx] <= 15'd0;
        end else begin
          history[rx] <= {in_bits[rx], history[rx][14:1]};
        end
      end
    end
  endgenerate

  // Write each completed word
  // Receiver j starts its words at sample phase 2j+1, so on every even sample
  // exactly one receiver of the bank completes a word (receiver n[3:1]). The
  // windows need no bypass from here: with the base latency of 40 the newest
  // word they ask for was completed at least nine samples earlier.
  wire [2:0] write_rx;
  wire       write_now;
  wire [7:0] write_next;
  reg        write_en;
  reg  [7:0] write_addr;
  reg  [15:0] write_data;

  assign write_rx   = sample_phase[3:1];
  assign write_now  = in_valid & ~sample_phase[0];
  assign write_next = {8{~sample_phase[0]}} & (8'd1 << write_rx);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en   <= 1'b0;
      write_addr <= 8'd0;
      write_data <= 16'd0;
    end else begin
      write_en <= write_now;
      if (write_now) begin
        write_addr <= {write_rx, write_word};
        write_data <= {in_bits[write_rx], history[write_rx]};
      end
    end
  end

  // Window slots
  // Slot s serves receiver s[2:0] for delay set s[3].
  wire [15:0] request;
  wire [15:0] grant;
  wire [79:0] fetch_word;
  wire [15:0] overwrite;
  wire [15:0] word_even [0:15];
  wire [15:0] word_odd [0:15];
  wire [15:0] read_data;
  reg         land;
  reg  [3:0]  land_slot;
  reg         land_odd;

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
      localparam [3:0] SLOT = slot;

      xcor_delay_slot u_slot (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .live       (live[slot / 8]),
        .clear      (clear[slot / 8]),
        .base       (base[(slot % 8) * 9 +: 9]),
        .delay      ((slot < 8) ? delay_set0[(slot % 8) * 9 +: 9] : delay_set1[(slot % 8) * 9 +: 9]),
        .grant      (grant[slot]),
        .write_next (write_next[slot % 8]),
        .write_word (write_word),
        .land       (land & (land_slot == SLOT)),
        .land_odd   (land_odd),
        .land_data  (read_data),
        .request    (request[slot]),
        .fetch_word (fetch_word[slot * 5 +: 5]),
        .overwrite  (overwrite[slot]),
        .word_even  (word_even[slot]),
        .word_odd   (word_odd[slot])
      );
    end
  endgenerate

  // Grant one read per cycle
  // Round robin grants a request within 16 cycles. A window word must be
  // granted within 20 cycles of its request, which holds while at most 3
  // samples enter in any 4 core cycles (16 samples then take at least 21
  // cycles). The taps read the word that it replaces for the last time two
  // or more cycles before the new word appears in the window.
  xcor_delay_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  reg [15:0] granted;
  reg        read_en;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 16'd0;
      read_en <= 1'b0;
    end else begin
      granted <= grant;
      read_en <= request != 16'd0;
    end
  end

  // Address the word claimed by the granted slot
  // The address drives the macro straight from the grant register and the
  // slot tags, so a word still lands three cycles after its grant.
  reg  [7:0] read_addr;
  reg  [3:0] read_slot;
  wire       read_fire;
  integer    index;

  always @* begin
    read_addr = 8'd0;
    read_slot = 4'd0;
    for (index = 0; index < 16; index = index + 1) begin
      read_addr = read_addr | ({8{granted[index]}} & {index[2:0], fetch_word[index * 5 +: 5]});
      read_slot = read_slot | ({4{granted[index]}} & index[3:0]);
    end
  end

  // Drop a read that meets a write to the same word
  // The macro has no conflict handling. Only the first window of a new delay
  // near 480 can ask for a word in the cycle it is overwritten, and the slot
  // replaces that word before the mark.
  assign read_fire = read_en & ~(write_en & (overwrite != 16'd0));

  xcor_sram_256x16 u_sram (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (read_fire),
    .rd_addr (read_addr),
    .rd_data (read_data),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (write_data)
  );

  // Follow the read to the window
  reg       fetch_valid;
  reg [3:0] fetch_slot;
  reg       fetch_odd;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_slot  <= 4'd0;
      fetch_odd   <= 1'b0;
      land        <= 1'b0;
      land_slot   <= 4'd0;
      land_odd    <= 1'b0;
    end else begin
      fetch_valid <= read_fire;
      fetch_slot  <= read_slot;
      fetch_odd   <= read_addr[0];
      land        <= fetch_valid;
      land_slot   <= fetch_slot;
      land_odd    <= fetch_odd;
    end
  end

  // Select the taps
  // The offset is the base latency plus the receiver's word phase.
  genvar tap;
  generate
    for (tap = 0; tap < 8; tap = tap + 1) begin : g_tap
      localparam [8:0] PHASE = 2 * tap + 1;

      xcor_delay_tap #(
        .OFFSET (9'd40 + PHASE)
      ) u_tap (
        .clk        (clk),
        .rst_n      (rst_n),
        .count      (tap_count),
        .count_set  (tap_set),
        .delay0     (delay_set0[tap * 9 +: 5]),
        .delay1     (delay_set1[tap * 9 +: 5]),
        .window_set (window_set),
        .even0      (word_even[tap]),
        .odd0       (word_odd[tap]),
        .even1      (word_even[tap + 8]),
        .odd1       (word_odd[tap + 8]),
        .tap_i      (tap_i[tap]),
        .tap_q      (tap_q[tap])
      );
    end
  endgenerate

endmodule
