// Integrator banks and readout port

module xcor_tile_bank #(
  parameter PRESCALE_BITS = 10
) (
  input                         clk,
  input                         rst_n,
  input  [16*PRESCALE_BITS-1:0] group_value,
  input                         capture_valid,
  input  [7:0]                  capture_addr,
  input                         capture_bank,
  input                         capture_first,
  input                         read_slot,
  input                         host_request,
  input  [7:0]                  host_addr,
  input                         host_bank,
  output [31:0]                 host_data
);

  // Sweep value
  // Only the group that was captured two cycles earlier is nonzero.
  reg [PRESCALE_BITS-1:0] group_any;
  reg [PRESCALE_BITS-1:0] sweep_value;
  integer                 g;

  always @(*) begin
    group_any = {PRESCALE_BITS{1'b0}};
    for (g = 0; g < 16; g = g + 1)
      group_any = group_any | group_value[g*PRESCALE_BITS +: PRESCALE_BITS];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sweep_value <= {PRESCALE_BITS{1'b0}};
    else
      sweep_value <= group_any;
  end

  // Access pipeline: read, wait, add, write
  reg       read_valid;
  reg [7:0] read_addr;
  reg       read_bank;
  reg       read_first;
  reg       wait_valid;
  reg [7:0] wait_addr;
  reg       wait_bank;
  reg       wait_first;
  reg       add_valid;
  reg [7:0] add_addr;
  reg       add_bank;
  reg       add_first;
  reg       write_valid;
  reg [7:0] write_addr;
  reg       write_bank;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_addr   <= 8'd0;
      read_bank   <= 1'b0;
      read_first  <= 1'b0;
      wait_valid  <= 1'b0;
      wait_addr   <= 8'd0;
      wait_bank   <= 1'b0;
      wait_first  <= 1'b0;
      add_valid   <= 1'b0;
      add_addr    <= 8'd0;
      add_bank    <= 1'b0;
      add_first   <= 1'b0;
      write_valid <= 1'b0;
      write_addr  <= 8'd0;
      write_bank  <= 1'b0;
    end else begin
      read_valid  <= capture_valid;
      read_addr   <= capture_addr;
      read_bank   <= capture_bank;
      read_first  <= capture_first;
      wait_valid  <= read_valid;
      wait_addr   <= read_addr;
      wait_bank   <= read_bank;
      wait_first  <= read_first;
      add_valid   <= wait_valid;
      add_addr    <= wait_addr;
      add_bank    <= wait_bank;
      add_first   <= wait_first;
      write_valid <= add_valid;
      write_addr  <= add_addr;
      write_bank  <= add_bank;
    end
  end

  // Host request
  // A request waits at most one cycle for a read slot, and requests come at least four cycles apart.
  reg       host_pending;
  reg [7:0] host_read_addr;
  reg       host_read_bank;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending   <= 1'b0;
      host_read_addr <= 8'd0;
      host_read_bank <= 1'b0;
    end else if (host_request) begin
      host_pending   <= 1'b1;
      host_read_addr <= host_addr;
      host_read_bank <= host_bank;
    end else if (read_slot) begin
      host_pending   <= 1'b0;
    end
  end

  // Macro controls
  // The first sweep of a frame only writes, which leaves its read slots to the host.
  wire       host_read;
  wire       integrate_read;
  wire [1:0] read_macro;
  wire [1:0] write_macro;
  wire [1:0] integrate_macro;

  assign host_read       = host_pending & read_slot;
  assign integrate_read  = read_valid & ~read_first;
  assign integrate_macro = {integrate_read & read_bank, integrate_read & ~read_bank};
  assign read_macro      = integrate_macro | {host_read & host_read_bank, host_read & ~host_read_bank};
  assign write_macro     = {write_valid & write_bank, write_valid & ~write_bank};

  // Macros and read data registers
  reg  [1:0]  read_done;
  wire [31:0] write_data;
  reg  [31:0] stored_0;
  reg  [31:0] stored_1;
  wire [31:0] dout_0;
  wire [31:0] dout_1;
  wire [7:0]  access_addr_0;
  wire [7:0]  access_addr_1;

  assign access_addr_0 = write_macro[0] ? write_addr : (integrate_macro[0] ? read_addr : host_read_addr);
  assign access_addr_1 = write_macro[1] ? write_addr : (integrate_macro[1] ? read_addr : host_read_addr);

  xcor_sram_256x32 u_sram0 (
    .clk    (clk),
    .enable (read_macro[0] | write_macro[0]),
    .write  (write_macro[0]),
    .read   (read_macro[0]),
    .addr   (access_addr_0),
    .din    (write_data),
    .dout   (dout_0)
  );

  xcor_sram_256x32 u_sram1 (
    .clk    (clk),
    .enable (read_macro[1] | write_macro[1]),
    .write  (write_macro[1]),
    .read   (read_macro[1]),
    .addr   (access_addr_1),
    .din    (write_data),
    .dout   (dout_1)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 2'b00;
      stored_0  <= 32'd0;
      stored_1  <= 32'd0;
    end else begin
      read_done <= read_macro;
      if (read_done[0])
        stored_0 <= dout_0;
      if (read_done[1])
        stored_1 <= dout_1;
    end
  end

  // Integrator add
  // The low twelve bits add the sweep value while the upper bits are incremented in parallel. The
  // carry picks the upper half in the write cycle, in front of the macro data pins.
  wire [31:0] stored;
  reg  [12:0] sum_low;
  reg  [19:0] sum_upper;
  reg  [19:0] sum_upper_inc;

  assign stored = add_bank ? stored_1 : stored_0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low       <= 13'd0;
      sum_upper     <= 20'd0;
      sum_upper_inc <= 20'd0;
    end else if (add_first) begin
      sum_low       <= {{(13-PRESCALE_BITS){1'b0}}, sweep_value};
      sum_upper     <= 20'd0;
      sum_upper_inc <= 20'd0;
    end else begin
      sum_low       <= {1'b0, stored[11:0]} + {{(13-PRESCALE_BITS){1'b0}}, sweep_value};
      sum_upper     <= stored[31:12];
      sum_upper_inc <= stored[31:12] + 20'd1;
    end
  end

  assign write_data = {sum_low[12] ? sum_upper_inc : sum_upper, sum_low[11:0]};

  assign host_data = host_read_bank ? stored_1 : stored_0;

endmodule
