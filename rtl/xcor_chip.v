// Correlator chip top level

module xcor_chip (
  input  [31:0] sample_in,
  input         clk_sample,
  input         clk_core,
  input         rst_n,
  input         spi_sck,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // Input pads
  wire [31:0] pad_sample_in;
  wire        pad_clk_sample;
  wire        pad_clk_core;
  wire        pad_rst_n;
  wire        pad_spi_sck;
  wire        pad_spi_cs_n;
  wire        pad_spi_mosi;
  wire        pad_test_mode;
  wire        pad_scan_en;
  wire [7:0]  pad_scan_in;

  // West sample pads
  sg13g2_IOPadIn u_pad_sample_in_0 (
    .pad (sample_in[0]),
    .p2c (pad_sample_in[0])
  );

  sg13g2_IOPadIn u_pad_sample_in_1 (
    .pad (sample_in[1]),
    .p2c (pad_sample_in[1])
  );

  sg13g2_IOPadIn u_pad_sample_in_2 (
    .pad (sample_in[2]),
    .p2c (pad_sample_in[2])
  );

  sg13g2_IOPadIn u_pad_sample_in_3 (
    .pad (sample_in[3]),
    .p2c (pad_sample_in[3])
  );

  sg13g2_IOPadIn u_pad_sample_in_4 (
    .pad (sample_in[4]),
    .p2c (pad_sample_in[4])
  );

  sg13g2_IOPadIn u_pad_sample_in_5 (
    .pad (sample_in[5]),
    .p2c (pad_sample_in[5])
  );

  sg13g2_IOPadIn u_pad_sample_in_6 (
    .pad (sample_in[6]),
    .p2c (pad_sample_in[6])
  );

  sg13g2_IOPadIn u_pad_sample_in_7 (
    .pad (sample_in[7]),
    .p2c (pad_sample_in[7])
  );

  sg13g2_IOPadIn u_pad_sample_in_8 (
    .pad (sample_in[8]),
    .p2c (pad_sample_in[8])
  );

  sg13g2_IOPadIn u_pad_sample_in_9 (
    .pad (sample_in[9]),
    .p2c (pad_sample_in[9])
  );

  sg13g2_IOPadIn u_pad_sample_in_10 (
    .pad (sample_in[10]),
    .p2c (pad_sample_in[10])
  );

  sg13g2_IOPadIn u_pad_sample_in_11 (
    .pad (sample_in[11]),
    .p2c (pad_sample_in[11])
  );

  sg13g2_IOPadIn u_pad_sample_in_12 (
    .pad (sample_in[12]),
    .p2c (pad_sample_in[12])
  );

  sg13g2_IOPadIn u_pad_sample_in_13 (
    .pad (sample_in[13]),
    .p2c (pad_sample_in[13])
  );

  sg13g2_IOPadIn u_pad_sample_in_14 (
    .pad (sample_in[14]),
    .p2c (pad_sample_in[14])
  );

  sg13g2_IOPadIn u_pad_sample_in_15 (
    .pad (sample_in[15]),
    .p2c (pad_sample_in[15])
  );

  // South sample pads
  sg13g2_IOPadIn u_pad_sample_in_16 (
    .pad (sample_in[16]),
    .p2c (pad_sample_in[16])
  );

  sg13g2_IOPadIn u_pad_sample_in_17 (
    .pad (sample_in[17]),
    .p2c (pad_sample_in[17])
  );

  sg13g2_IOPadIn u_pad_sample_in_18 (
    .pad (sample_in[18]),
    .p2c (pad_sample_in[18])
  );

  sg13g2_IOPadIn u_pad_sample_in_19 (
    .pad (sample_in[19]),
    .p2c (pad_sample_in[19])
  );

  sg13g2_IOPadIn u_pad_sample_in_20 (
    .pad (sample_in[20]),
    .p2c (pad_sample_in[20])
  );

  sg13g2_IOPadIn u_pad_sample_in_21 (
    .pad (sample_in[21]),
    .p2c (pad_sample_in[21])
  );

  sg13g2_IOPadIn u_pad_sample_in_22 (
    .pad (sample_in[22]),
    .p2c (pad_sample_in[22])
  );

  sg13g2_IOPadIn u_pad_sample_in_23 (
    .pad (sample_in[23]),
    .p2c (pad_sample_in[23])
  );

  sg13g2_IOPadIn u_pad_sample_in_24 (
    .pad (sample_in[24]),
    .p2c (pad_sample_in[24])
  );

  sg13g2_IOPadIn u_pad_sample_in_25 (
    .pad (sample_in[25]),
    .p2c (pad_sample_in[25])
  );

  sg13g2_IOPadIn u_pad_sample_in_26 (
    .pad (sample_in[26]),
    .p2c (pad_sample_in[26])
  );

  sg13g2_IOPadIn u_pad_sample_in_27 (
    .pad (sample_in[27]),
    .p2c (pad_sample_in[27])
  );

  sg13g2_IOPadIn u_pad_sample_in_28 (
    .pad (sample_in[28]),
    .p2c (pad_sample_in[28])
  );

  sg13g2_IOPadIn u_pad_sample_in_29 (
    .pad (sample_in[29]),
    .p2c (pad_sample_in[29])
  );

  sg13g2_IOPadIn u_pad_sample_in_30 (
    .pad (sample_in[30]),
    .p2c (pad_sample_in[30])
  );

  sg13g2_IOPadIn u_pad_sample_in_31 (
    .pad (sample_in[31]),
    .p2c (pad_sample_in[31])
  );

  // Clock, reset, SPI and test pads
  sg13g2_IOPadIn u_pad_clk_sample (
    .pad (clk_sample),
    .p2c (pad_clk_sample)
  );

  sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (pad_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (pad_rst_n)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (pad_spi_sck)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (pad_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (pad_spi_mosi)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (pad_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (pad_scan_en)
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (pad_scan_in[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (pad_scan_in[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (pad_scan_in[2])
  );

  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (pad_scan_in[3])
  );

  sg13g2_IOPadIn u_pad_scan_in_4 (
    .pad (scan_in[4]),
    .p2c (pad_scan_in[4])
  );

  sg13g2_IOPadIn u_pad_scan_in_5 (
    .pad (scan_in[5]),
    .p2c (pad_scan_in[5])
  );

  sg13g2_IOPadIn u_pad_scan_in_6 (
    .pad (scan_in[6]),
    .p2c (pad_scan_in[6])
  );

  sg13g2_IOPadIn u_pad_scan_in_7 (
    .pad (scan_in[7]),
    .p2c (pad_scan_in[7])
  );

  // Output pads
  wire pad_spi_miso;

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (pad_spi_miso)
  );

  // Tie the scan outputs low until scan is stitched in the flow
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (1'b0)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (1'b0)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (1'b0)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (1'b0)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_4 (
    .pad (scan_out[4]),
    .c2p (1'b0)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_5 (
    .pad (scan_out[5]),
    .c2p (1'b0)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_6 (
    .pad (scan_out[6]),
    .c2p (1'b0)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_7 (
    .pad (scan_out[7]),
    .c2p (1'b0)
  );

  // Supply pads, two core pairs and one I/O pair per side
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west ();

  // Resets
  wire core_rst_n;
  wire sample_rst_n;
  wire fifo_rst_n;
  wire sample_enable;

  xcor_resets u_resets (
    .clk_core      (pad_clk_core),
    .clk_sample    (pad_clk_sample),
    .rst_n         (pad_rst_n),
    .test_mode     (pad_test_mode),
    .sample_enable (sample_enable),
    .core_rst_n    (core_rst_n),
    .sample_rst_n  (sample_rst_n),
    .fifo_rst_n    (fifo_rst_n)
  );

  // Capture and core input
  wire        sample_read;
  wire [31:0] sample;
  wire        sample_valid;
  wire        overflow;

  xcor_capture u_capture (
    .clk_sample   (pad_clk_sample),
    .sample_rst_n (sample_rst_n),
    .sample_in    (pad_sample_in),
    .clk          (pad_clk_core),
    .fifo_rst_n   (fifo_rst_n),
    .sample_read  (sample_read),
    .sample       (sample),
    .sample_valid (sample_valid),
    .overflow     (overflow)
  );

  // Register bus
  wire        reg_wr;
  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] timer_rdata;
  wire [31:0] crossbar_rdata;
  wire [31:0] delay_rdata;

  // Frame timer
  wire ctrl_run;
  wire timer_sweep_start;
  wire timer_frame_start;
  wire timer_running;
  wire config_load;
  wire load_guard;
  wire r_frame_start;

  xcor_frame_timer u_frame_timer (
    .clk           (pad_clk_core),
    .rst_n         (core_rst_n),
    .ctrl_run      (ctrl_run),
    .sample_read   (sample_read),
    .overflow      (overflow),
    .r_frame_start (r_frame_start),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (timer_rdata),
    .sample_enable (sample_enable),
    .sweep_start   (timer_sweep_start),
    .frame_start   (timer_frame_start),
    .running       (timer_running),
    .config_load   (config_load),
    .load_guard    (load_guard)
  );

  // Delay unit
  wire [31:0] r_tap_i;
  wire [31:0] r_tap_q;
  wire        r_tap_valid;
  wire        r_sweep_start;

  xcor_delay u_delay (
    .clk            (pad_clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (pad_scan_en),
    .in_valid       (sample_valid),
    .in_sample      (sample),
    .in_sweep_start (timer_sweep_start),
    .in_frame_start (timer_frame_start),
    .in_running     (timer_running),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (delay_rdata),
    .config_load    (config_load),
    .tap_i          (r_tap_i),
    .tap_q          (r_tap_q),
    .tap_valid      (r_tap_valid),
    .sweep_start    (r_sweep_start),
    .frame_start    (r_frame_start)
  );

  // Crossbar
  wire [63:0] x_row;
  wire [31:0] x_col_i;
  wire [31:0] x_col_q;
  wire        x_valid;
  wire        x_sweep;
  wire        x_frame;

  xcor_crossbar u_crossbar (
    .clk         (pad_clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (pad_scan_en),
    .tap_i       (r_tap_i),
    .tap_q       (r_tap_q),
    .tap_valid   (r_tap_valid),
    .sweep_start (r_sweep_start),
    .frame_start (r_frame_start),
    .config_load (config_load),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (crossbar_rdata),
    .x_row       (x_row),
    .x_col_i     (x_col_i),
    .x_col_q     (x_col_q),
    .x_valid     (x_valid),
    .x_sweep     (x_sweep),
    .x_frame     (x_frame)
  );

  // SPI port and register bus master
  wire [31:0]  read_data;
  wire         read_ack;
  wire [15:0]  hold_addr;
  wire [31:0]  hold_data;
  wire         hold_write;
  wire         request;
  wire         spi_active;
  wire [3:0]   read_en;
  wire [7:0]   read_addr;
  wire [127:0] read_word;

  xcor_spi u_spi (
    .spi_sck    (pad_spi_sck),
    .spi_cs_n   (pad_spi_cs_n),
    .spi_mosi   (pad_spi_mosi),
    .spi_miso   (pad_spi_miso),
    .rst_n      (pad_rst_n),
    .test_mode  (pad_test_mode),
    .read_data  (read_data),
    .read_ack   (read_ack),
    .hold_addr  (hold_addr),
    .hold_data  (hold_data),
    .hold_write (hold_write),
    .request    (request),
    .active     (spi_active)
  );

  xcor_regs u_regs (
    .clk            (pad_clk_core),
    .rst_n          (core_rst_n),
    .spi_active     (spi_active),
    .request        (request),
    .hold_addr      (hold_addr),
    .hold_data      (hold_data),
    .hold_write     (hold_write),
    .read_data      (read_data),
    .read_ack       (read_ack),
    .load_guard     (load_guard),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .timer_rdata    (timer_rdata),
    .crossbar_rdata (crossbar_rdata),
    .delay_rdata    (delay_rdata),
    .tile_rd_en     (read_en),
    .tile_rd_addr   (read_addr),
    .tile_rd_data   (read_word),
    .ctrl_run       (ctrl_run)
  );

  // Tile 0
  wire [15:0] tile0_row_tap;
  wire [7:0]  tile0_col_tap_i;
  wire [7:0]  tile0_col_tap_q;
  wire        tile0_tap_valid;
  wire        tile0_sweep_start;
  wire        tile0_frame_start;
  wire        tile0_rd_en;
  wire [7:0]  tile0_rd_addr;
  wire [31:0] tile0_rd_data;
  wire [1:0]  tile0_scan_out;

  xcor_transport u_transport0 (
    .clk         (pad_clk_core),
    .rst_n       (core_rst_n),
    .x_row       (x_row[15:0]),
    .x_col_i     (x_col_i[7:0]),
    .x_col_q     (x_col_q[7:0]),
    .x_valid     (x_valid),
    .x_sweep     (x_sweep),
    .x_frame     (x_frame),
    .read_en     (read_en[0]),
    .read_addr   (read_addr),
    .read_data   (read_word[31:0]),
    .row_tap     (tile0_row_tap),
    .col_tap_i   (tile0_col_tap_i),
    .col_tap_q   (tile0_col_tap_q),
    .tap_valid   (tile0_tap_valid),
    .sweep_start (tile0_sweep_start),
    .frame_start (tile0_frame_start),
    .rd_en       (tile0_rd_en),
    .rd_addr     (tile0_rd_addr),
    .rd_data     (tile0_rd_data)
  );

  xcor_tile u_tile0 (
    .clk         (pad_clk_core),
    .rst_n       (core_rst_n),
    .fold        (1'b0),
    .row_tap     (tile0_row_tap),
    .col_tap_i   (tile0_col_tap_i),
    .col_tap_q   (tile0_col_tap_q),
    .tap_valid   (tile0_tap_valid),
    .sweep_start (tile0_sweep_start),
    .frame_start (tile0_frame_start),
    .rd_en       (tile0_rd_en),
    .rd_addr     (tile0_rd_addr),
    .rd_data     (tile0_rd_data),
    .scan_en     (pad_scan_en),
    .scan_in     (pad_scan_in[1:0]),
    .scan_out    (tile0_scan_out)
  );

  // Tile 1
  wire [15:0] tile1_row_tap;
  wire [7:0]  tile1_col_tap_i;
  wire [7:0]  tile1_col_tap_q;
  wire        tile1_tap_valid;
  wire        tile1_sweep_start;
  wire        tile1_frame_start;
  wire        tile1_rd_en;
  wire [7:0]  tile1_rd_addr;
  wire [31:0] tile1_rd_data;
  wire [1:0]  tile1_scan_out;

  xcor_transport u_transport1 (
    .clk         (pad_clk_core),
    .rst_n       (core_rst_n),
    .x_row       (x_row[31:16]),
    .x_col_i     (x_col_i[15:8]),
    .x_col_q     (x_col_q[15:8]),
    .x_valid     (x_valid),
    .x_sweep     (x_sweep),
    .x_frame     (x_frame),
    .read_en     (read_en[1]),
    .read_addr   (read_addr),
    .read_data   (read_word[63:32]),
    .row_tap     (tile1_row_tap),
    .col_tap_i   (tile1_col_tap_i),
    .col_tap_q   (tile1_col_tap_q),
    .tap_valid   (tile1_tap_valid),
    .sweep_start (tile1_sweep_start),
    .frame_start (tile1_frame_start),
    .rd_en       (tile1_rd_en),
    .rd_addr     (tile1_rd_addr),
    .rd_data     (tile1_rd_data)
  );

  xcor_tile u_tile1 (
    .clk         (pad_clk_core),
    .rst_n       (core_rst_n),
    .fold        (1'b0),
    .row_tap     (tile1_row_tap),
    .col_tap_i   (tile1_col_tap_i),
    .col_tap_q   (tile1_col_tap_q),
    .tap_valid   (tile1_tap_valid),
    .sweep_start (tile1_sweep_start),
    .frame_start (tile1_frame_start),
    .rd_en       (tile1_rd_en),
    .rd_addr     (tile1_rd_addr),
    .rd_data     (tile1_rd_data),
    .scan_en     (pad_scan_en),
    .scan_in     (pad_scan_in[3:2]),
    .scan_out    (tile1_scan_out)
  );

  // Tile 2
  wire [15:0] tile2_row_tap;
  wire [7:0]  tile2_col_tap_i;
  wire [7:0]  tile2_col_tap_q;
  wire        tile2_tap_valid;
  wire        tile2_sweep_start;
  wire        tile2_frame_start;
  wire        tile2_rd_en;
  wire [7:0]  tile2_rd_addr;
  wire [31:0] tile2_rd_data;
  wire [1:0]  tile2_scan_out;

  xcor_transport u_transport2 (
    .clk         (pad_clk_core),
    .rst_n       (core_rst_n),
    .x_row       (x_row[47:32]),
    .x_col_i     (x_col_i[23:16]),
    .x_col_q     (x_col_q[23:16]),
    .x_valid     (x_valid),
    .x_sweep     (x_sweep),
    .x_frame     (x_frame),
    .read_en     (read_en[2]),
    .read_addr   (read_addr),
    .read_data   (read_word[95:64]),
    .row_tap     (tile2_row_tap),
    .col_tap_i   (tile2_col_tap_i),
    .col_tap_q   (tile2_col_tap_q),
    .tap_valid   (tile2_tap_valid),
    .sweep_start (tile2_sweep_start),
    .frame_start (tile2_frame_start),
    .rd_en       (tile2_rd_en),
    .rd_addr     (tile2_rd_addr),
    .rd_data     (tile2_rd_data)
  );

  xcor_tile u_tile2 (
    .clk         (pad_clk_core),
    .rst_n       (core_rst_n),
    .fold        (1'b1),
    .row_tap     (tile2_row_tap),
    .col_tap_i   (tile2_col_tap_i),
    .col_tap_q   (tile2_col_tap_q),
    .tap_valid   (tile2_tap_valid),
    .sweep_start (tile2_sweep_start),
    .frame_start (tile2_frame_start),
    .rd_en       (tile2_rd_en),
    .rd_addr     (tile2_rd_addr),
    .rd_data     (tile2_rd_data),
    .scan_en     (pad_scan_en),
    .scan_in     (pad_scan_in[5:4]),
    .scan_out    (tile2_scan_out)
  );

  // Tile 3
  wire [15:0] tile3_row_tap;
  wire [7:0]  tile3_col_tap_i;
  wire [7:0]  tile3_col_tap_q;
  wire        tile3_tap_valid;
  wire        tile3_sweep_start;
  wire        tile3_frame_start;
  wire        tile3_rd_en;
  wire [7:0]  tile3_rd_addr;
  wire [31:0] tile3_rd_data;
  wire [1:0]  tile3_scan_out;

  xcor_transport u_transport3 (
    .clk         (pad_clk_core),
    .rst_n       (core_rst_n),
    .x_row       (x_row[63:48]),
    .x_col_i     (x_col_i[31:24]),
    .x_col_q     (x_col_q[31:24]),
    .x_valid     (x_valid),
    .x_sweep     (x_sweep),
    .x_frame     (x_frame),
    .read_en     (read_en[3]),
    .read_addr   (read_addr),
    .read_data   (read_word[127:96]),
    .row_tap     (tile3_row_tap),
    .col_tap_i   (tile3_col_tap_i),
    .col_tap_q   (tile3_col_tap_q),
    .tap_valid   (tile3_tap_valid),
    .sweep_start (tile3_sweep_start),
    .frame_start (tile3_frame_start),
    .rd_en       (tile3_rd_en),
    .rd_addr     (tile3_rd_addr),
    .rd_data     (tile3_rd_data)
  );

  xcor_tile u_tile3 (
    .clk         (pad_clk_core),
    .rst_n       (core_rst_n),
    .fold        (1'b1),
    .row_tap     (tile3_row_tap),
    .col_tap_i   (tile3_col_tap_i),
    .col_tap_q   (tile3_col_tap_q),
    .tap_valid   (tile3_tap_valid),
    .sweep_start (tile3_sweep_start),
    .frame_start (tile3_frame_start),
    .rd_en       (tile3_rd_en),
    .rd_addr     (tile3_rd_addr),
    .rd_data     (tile3_rd_data),
    .scan_en     (pad_scan_en),
    .scan_in     (pad_scan_in[7:6]),
    .scan_out    (tile3_scan_out)
  );

endmodule
