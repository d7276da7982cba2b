// SPI register port slave

module xcor_spi (
  input         spi_sck,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  input         rst_n,
  input         test_mode,
  input  [31:0] read_data,
  input         read_ack,
  output [15:0] hold_addr,
  output [31:0] hold_data,
  output        hold_write,
  output        request,
  output        active
);

  localparam [7:0] CMD_WRITE = 8'h02;
  localparam [7:0] CMD_READ  = 8'h03;

  // Reset the transaction state while spi_cs_n is high
  // The holding register and the request toggle are reset by rst_n alone, so
  // that the core can still synchronize the last request after spi_cs_n rose.
  wire frame_rst_n;

  assign frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n);

  // Flag a transaction in progress for the core
  // Only spi_cs_n high clears it, never rst_n, so a transaction that was
  // running when rst_n was released still reads as active until it ends.
  wire active_rst_n;
  reg  active_reg;

  assign active_rst_n = test_mode ? rst_n : ~spi_cs_n;

  always @(posedge spi_sck or negedge active_rst_n) begin
    if (!active_rst_n) begin
      active_reg <= 1'b0;
    end else begin
      active_reg <= 1'b1;
    end
  end

  assign active = active_reg;

  // Header and word bit counters
  reg  [4:0]  header_count;
  reg  [4:0]  bit_index;
  reg  [30:0] shift_in;
  reg         command_write;
  reg         command_read;
  reg  [15:0] word_addr;
  reg  [30:0] shift_out;
  reg         miso;

  wire        header_done;
  wire        command_edge;
  wire        address_edge;
  wire [7:0]  command;
  wire [15:0] address;
  wire        write_complete;
  wire        read_launch;

  assign header_done    = (header_count == 5'd24);
  assign command_edge   = (header_count == 5'd7);
  assign address_edge   = (header_count == 5'd23);
  assign command        = {shift_in[6:0], spi_mosi};
  assign address        = {shift_in[14:0], spi_mosi};
  assign write_complete = header_done & command_write & (bit_index == 5'd31);
  assign read_launch    = header_done & command_read & (bit_index == 5'd7);

  // Count edges and shift in the header
  always @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      header_count <= 5'd0;
      bit_index    <= 5'd0;
      shift_in     <= 31'd0;
    end else begin
      shift_in <= {shift_in[29:0], spi_mosi};
      if (header_done) begin
        bit_index <= bit_index + 5'd1;
      end else begin
        header_count <= header_count + 5'd1;
      end
    end
  end

  // Decode the command byte
  always @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command_write <= 1'b0;
      command_read  <= 1'b0;
    end else if (command_edge) begin
      command_write <= (command == CMD_WRITE);
      command_read  <= (command == CMD_READ);
    end
  end

  // Advance the word address
  always @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      word_addr <= 16'd0;
    end else if (address_edge) begin
      if (command_read) begin
        word_addr <= address + 16'd1;
      end else begin
        word_addr <= address;
      end
    end else if (write_complete | read_launch) begin
      word_addr <= word_addr + 16'd1;
    end
  end

  // Hold the completed word and toggle the request
  reg  [15:0] hold_addr_reg;
  reg  [31:0] hold_data_reg;
  reg         hold_write_reg;
  reg         request_reg;

  wire        read_first;

  assign read_first = address_edge & command_read;

  always @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      hold_addr_reg  <= 16'd0;
      hold_data_reg  <= 32'd0;
      hold_write_reg <= 1'b0;
      request_reg    <= 1'b0;
    end else if (write_complete) begin
      hold_addr_reg  <= word_addr;
      hold_data_reg  <= {shift_in[30:0], spi_mosi};
      hold_write_reg <= 1'b1;
      request_reg    <= ~request_reg;
    end else if (read_first) begin
      hold_addr_reg  <= address;
      hold_write_reg <= 1'b0;
      request_reg    <= ~request_reg;
    end else if (read_launch) begin
      hold_addr_reg  <= word_addr;
      hold_write_reg <= 1'b0;
      request_reg    <= ~request_reg;
    end
  end

  assign hold_addr  = hold_addr_reg;
  assign hold_data  = hold_data_reg;
  assign hold_write = hold_write_reg;
  assign request    = request_reg;

  // Synchronize the core acknowledge
  wire ack_sync;

  xcor_sync u_ack_sync (
    .clk   (spi_sck),
    .rst_n (rst_n),
    .d     (read_ack),
    .q     (ack_sync)
  );

  // Launch read data MSB first
  // A word is taken from the core only when the core has acknowledged the
  // request that fetched it; otherwise zeros are sent.
  wire        read_ready;
  wire [31:0] launch_word;

  assign read_ready  = (ack_sync == request_reg);
  assign launch_word = read_ready ? read_data : 32'd0;

  always @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso      <= 1'b0;
      shift_out <= 31'd0;
    end else if (read_launch) begin
      miso      <= launch_word[31];
      shift_out <= launch_word[30:0];
    end else begin
      miso      <= shift_out[30];
      shift_out <= {shift_out[29:0], 1'b0};
    end
  end

  assign spi_miso = miso;

endmodule
