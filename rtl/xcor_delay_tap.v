// Delay tap select

module xcor_delay_tap #(
  parameter [8:0] OFFSET = 9'd41
) (
  input         clk,
  input         rst_n,
  input  [4:0]  count,
  input         count_set,
  input  [4:0]  delay0,
  input  [4:0]  delay1,
  input         window_set,
  input  [15:0] even0,
  input  [15:0] odd0,
  input  [15:0] even1,
  input  [15:0] odd1,
  output        tap_i,
  output        tap_q
);

  // Locate the sample in the window
  // Bit 4 is the parity of the word holding the sample, bits 3:0 its place.
  wire [4:0] delay;
  reg  [4:0] place;

  assign delay = count_set ? delay1 : delay0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= 5'd0;
    end else begin
      place <= count - OFFSET[4:0] - delay;
    end
  end

  // Take four bits and the next one
  // Only bit 0 of the following word can be needed, for a sample in the last
  // four places of its word.
  reg  [15:0] low;
  reg         high;
  wire [3:0]  low_start;
  wire        last_group;
  wire [4:0]  shifted;
  reg  [4:0]  near;
  reg  [1:0]  fine;

  always @* begin
    case ({window_set, place[4]})
      2'b00: begin
        low  = even0;
        high = odd0[0];
      end
      2'b01: begin
        low  = odd0;
        high = even0[0];
      end
      2'b10: begin
        low  = even1;
        high = odd1[0];
      end
      default: begin
        low  = odd1;
        high = even1[0];
      end
    endcase
  end

  assign low_start  = {place[3:2], 2'b00};
  assign last_group = place[3:2] == 2'b11;
  assign shifted    = {last_group ? high : low[low_start + 4'd4], low[low_start +: 4]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near <= 5'd0;
      fine <= 2'd0;
    end else begin
      near <= shifted;
      fine <= place[1:0];
    end
  end

  // Pick I and Q
  reg sample_i;
  reg sample_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= 1'b0;
      sample_q <= 1'b0;
    end else begin
      sample_i <= near[{1'b0, fine}];
      sample_q <= near[fine + 3'd1];
    end
  end

  assign tap_i = sample_i;
  assign tap_q = sample_q;

endmodule
