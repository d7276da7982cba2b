// Sample FIFO, 8 words, Gray pointers

module xcor_fifo (
  input         wr_clk,
  input         wr_rst_n,
  input         wr_en,
  input  [31:0] wr_data,
  output        wr_full,
  input         rd_clk,
  input         rd_rst_n,
  output        rd_read,
  output [31:0] rd_data,
  output        rd_valid
);

  // Pointers and storage
  reg  [3:0]  rd_bin;
  reg  [3:0]  rd_gray;
  reg  [3:0]  wr_bin;
  reg  [3:0]  wr_gray;
  reg  [31:0] word0;
  reg  [31:0] word1;
  reg  [31:0] word2;
  reg  [31:0] word3;
  reg  [31:0] word4;
  reg  [31:0] word5;
  reg  [31:0] word6;
  reg  [31:0] word7;

  wire [3:0]  rd_gray_sync;
  wire [3:0]  wr_bin_next;
  wire        full;
  wire        push;

  assign full        = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign push        = wr_en & ~full;
  assign wr_bin_next = wr_bin + 4'd1;
  assign wr_full     = full;

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= 4'd0;
      wr_gray <= 4'd0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[3:1]};
    end
  end

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      word0 <= 32'd0;
      word1 <= 32'd0;
      word2 <= 32'd0;
      word3 <= 32'd0;
      word4 <= 32'd0;
      word5 <= 32'd0;
      word6 <= 32'd0;
      word7 <= 32'd0;
    end else if (push) begin
      case (wr_bin[2:0])
        3'd0: word0 <= wr_data;
        3'd1: word1 <= wr_data;
        3'd2: word2 <= wr_data;
        3'd3: word3 <= wr_data;
        3'd4: word4 <= wr_data;
        3'd5: word5 <= wr_data;
        3'd6: word6 <= wr_data;
        default: word7 <= wr_data;
      endcase
    end
  end

  // Synchronize the pointers
  wire [3:0] wr_gray_sync;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : gen_sync
      xcor_sync u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray[bit_index]),
        .q     (wr_gray_sync[bit_index])
      );

      xcor_sync u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray[bit_index]),
        .q     (rd_gray_sync[bit_index])
      );
    end
  endgenerate

  // Read pointer and read register
  // A word is read only after the synchronized write pointer shows it written,
  // so the storage flops are stable when the read register takes them.
  reg  [31:0] data;
  reg         valid;
  reg  [31:0] read_word;

  wire [3:0]  rd_bin_next;
  wire        pop;

  assign pop         = (rd_gray != wr_gray_sync);
  assign rd_bin_next = rd_bin + 4'd1;

  always @(*) begin
    case (rd_bin[2:0])
      3'd0: read_word = word0;
      3'd1: read_word = word1;
      3'd2: read_word = word2;
      3'd3: read_word = word3;
      3'd4: read_word = word4;
      3'd5: read_word = word5;
      3'd6: read_word = word6;
      default: read_word = word7;
    endcase
  end

  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= 4'd0;
      rd_gray <= 4'd0;
      data    <= 32'd0;
      valid   <= 1'b0;
    end else begin
      valid <= pop;
      if (pop) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[3:1]};
        data    <= read_word;
      end
    end
  end

  assign rd_read  = pop;
  assign rd_data  = data;
  assign rd_valid = valid;

endmodule
