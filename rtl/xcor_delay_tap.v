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

  // Take the word of the sample and the first bit of the next word
  reg  [15:0] low;
  reg         high;
  wire [15:0] following;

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

  assign following = {high, low[15:1]};

  // Pick I and Q
  reg sample_i;
  reg sample_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= 1'b0;
      sample_q <= 1'b0;
    end else begin
      sample_i <= low[place[3:0]];
      sample_q <= following[place[3:0]];
    end
  end

  assign tap_i = sample_i;
  assign tap_q = sample_q;

endmodule
