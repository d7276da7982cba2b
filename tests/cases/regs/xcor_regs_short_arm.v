// Register bus master with the arming wait cut short (bad input for the reset-release testbench)

module xcor_regs (
  input          clk,
  input          rst_n,
  input          spi_active,
  input          request,
  input  [15:0]  hold_addr,
  input  [31:0]  hold_data,
  input          hold_write,
  output [31:0]  read_data,
  output         read_ack,
  input          load_guard,
  output         reg_wr,
  output [15:0]  reg_addr,
  output [31:0]  reg_wdata,
  input  [31:0]  timer_rdata,
  input  [31:0]  crossbar_rdata,
  input  [31:0]  delay_rdata,
  output [3:0]   tile_rd_en,
  output [7:0]   tile_rd_addr,
  input  [127:0] tile_rd_data,
  output         ctrl_run
);

  localparam [31:0] ID_VALUE  = 32'h58434F52;
  localparam [15:0] ADDR_ID   = 16'h0000;
  localparam [15:0] ADDR_CTRL = 16'h0001;

  localparam [2:0] S_IDLE  = 3'd0;
  localparam [2:0] S_WRITE = 3'd1;
  localparam [2:0] S_REG   = 3'd2;
  localparam [2:0] S_TILE  = 3'd3;
  localparam [2:0] S_DONE  = 3'd4;

  // Register wait times in cycles after the bus address is set
  localparam [3:0] REG_WAIT  = 4'd2;
  localparam [3:0] TILE_WAIT = 4'd11;

  // Synchronize the request toggle and the transaction flag
  wire request_sync;
  wire active_sync;

  xcor_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  xcor_sync u_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_active),
    .q     (active_sync)
  );

  // Arm as soon as the SPI side is seen idle
  // This is the faulty version: it arms in the first cycle with the flag low,
  // so a toggle that resolves after the flag is served.
  reg [1:0] arm_count;
  reg       armed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_count <= 2'd0;
      armed     <= 1'b0;
    end else if (!armed) begin
      if (active_sync) begin
        arm_count <= 2'd0;
      end else if (arm_count == 2'd0) begin
        armed <= 1'b1;
      end else begin
        arm_count <= arm_count + 2'd1;
      end
    end
  end

  // Serve requests
  reg  [2:0]  state;
  reg  [3:0]  wait_count;
  reg         request_seen;
  reg         ack;
  reg  [15:0] bus_addr;
  reg  [31:0] bus_wdata;
  reg         bus_wr;
  reg  [3:0]  rd_en;
  reg  [31:0] read_word;

  wire        request_new;
  wire        tile_window;
  wire        write_allowed;
  wire [31:0] bus_rdata;
  wire [31:0] tile_word;
  reg  [31:0] own_rdata;

  assign request_new   = request_sync ^ request_seen;
  assign tile_window   = (hold_addr[15:10] == 6'b000100);
  assign write_allowed = ~load_guard | (bus_addr == ADDR_CTRL);
  assign bus_rdata     = own_rdata | timer_rdata | crossbar_rdata | delay_rdata;
  assign tile_word     = tile_rd_data[32 * bus_addr[9:8] +: 32];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      wait_count   <= 4'd0;
      request_seen <= 1'b0;
      ack          <= 1'b0;
      bus_addr     <= 16'd0;
      bus_wdata    <= 32'd0;
      bus_wr       <= 1'b0;
      rd_en        <= 4'd0;
      read_word    <= 32'd0;
    end else begin
      bus_wr     <= 1'b0;
      rd_en      <= 4'd0;
      wait_count <= 4'd0;
      case (state)
        S_IDLE: begin
          if (request_new) begin
            request_seen <= request_sync;
            if (armed) begin
              bus_addr  <= hold_addr;
              bus_wdata <= hold_data;
              if (hold_write) begin
                state <= S_WRITE;
              end else if (tile_window) begin
                rd_en[hold_addr[9:8]] <= 1'b1;
                state                 <= S_TILE;
              end else begin
                state <= S_REG;
              end
            end
          end
        end
        S_WRITE: begin
          if (write_allowed) begin
            bus_wr <= 1'b1;
            state  <= S_DONE;
          end
        end
        S_REG: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == REG_WAIT) begin
            read_word <= bus_rdata;
            state     <= S_DONE;
          end
        end
        S_TILE: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == TILE_WAIT) begin
            read_word <= tile_word;
            state     <= S_DONE;
          end
        end
        default: begin
          ack   <= request_seen;
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign reg_wr       = bus_wr;
  assign reg_addr     = bus_addr;
  assign reg_wdata    = bus_wdata;
  assign read_data    = read_word;
  assign read_ack     = ack;
  assign tile_rd_en   = rd_en;
  assign tile_rd_addr = bus_addr[7:0];

  // Hold CTRL
  reg run;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (bus_wr && (bus_addr == ADDR_CTRL)) begin
      run <= bus_wdata[0];
    end
  end

  assign ctrl_run = run;

  // Return ID and CTRL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_rdata <= 32'd0;
    end else if (bus_addr == ADDR_ID) begin
      own_rdata <= ID_VALUE;
    end else if (bus_addr == ADDR_CTRL) begin
      own_rdata <= {31'd0, run};
    end else begin
      own_rdata <= 32'd0;
    end
  end

endmodule
