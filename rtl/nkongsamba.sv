// Nkongsamba-MSD padded chip: pad ring, boundary register, TAP and core
module nkongsamba (
  // west
  input  wire [7:0] smp_data,
  input  wire       smp_frame,
  input  wire       smp_clk,

  // east
  output wire [7:0] rpl_data,
  output wire       rpl_valid,
  output wire       rpl_clk,

  // north
  input  wire       clk,
  input  wire       rst_n,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       pps,
  input  wire       downlink_ready,

  // south
  input  wire       jtag_tck,
  input  wire       jtag_tms,
  input  wire       jtag_tdi,
  output wire       jtag_tdo,
  input  wire       jtag_trst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  output wire       bist_done
);

  // core supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();

  // I/O supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  // Input ports reach the pads' inout pins through these nets, because an
  // input port tied straight to an inout pin does not build in Verilator.
  wire [7:0] pin_smp_data;
  wire       pin_smp_frame;
  wire       pin_smp_clk;
  wire       pin_clk;
  wire       pin_rst_n;
  wire       pin_spi_sclk;
  wire       pin_spi_cs_n;
  wire       pin_spi_mosi;
  wire       pin_pps;
  wire       pin_downlink_ready;
  wire       pin_jtag_tck;
  wire       pin_jtag_tms;
  wire       pin_jtag_tdi;
  wire       pin_jtag_trst_n;
  wire       pin_test_mode;
  wire       pin_scan_en;

  assign pin_smp_data = smp_data;
  assign pin_smp_frame = smp_frame;
  assign pin_smp_clk = smp_clk;
  assign pin_clk = clk;
  assign pin_rst_n = rst_n;
  assign pin_spi_sclk = spi_sclk;
  assign pin_spi_cs_n = spi_cs_n;
  assign pin_spi_mosi = spi_mosi;
  assign pin_pps = pps;
  assign pin_downlink_ready = downlink_ready;
  assign pin_jtag_tck = jtag_tck;
  assign pin_jtag_tms = jtag_tms;
  assign pin_jtag_tdi = jtag_tdi;
  assign pin_jtag_trst_n = jtag_trst_n;
  assign pin_test_mode = test_mode;
  assign pin_scan_en = scan_en;

  // west pads
  logic [7:0] pad_smp_data;
  logic       pad_smp_frame;
  logic       pad_smp_clk;

  sg13g2_IOPadIn u_pad_smp_data_0 (.pad (pin_smp_data[0]), .p2c (pad_smp_data[0]));
  sg13g2_IOPadIn u_pad_smp_data_1 (.pad (pin_smp_data[1]), .p2c (pad_smp_data[1]));
  sg13g2_IOPadIn u_pad_smp_data_2 (.pad (pin_smp_data[2]), .p2c (pad_smp_data[2]));
  sg13g2_IOPadIn u_pad_smp_data_3 (.pad (pin_smp_data[3]), .p2c (pad_smp_data[3]));
  sg13g2_IOPadIn u_pad_smp_data_4 (.pad (pin_smp_data[4]), .p2c (pad_smp_data[4]));
  sg13g2_IOPadIn u_pad_smp_data_5 (.pad (pin_smp_data[5]), .p2c (pad_smp_data[5]));
  sg13g2_IOPadIn u_pad_smp_data_6 (.pad (pin_smp_data[6]), .p2c (pad_smp_data[6]));
  sg13g2_IOPadIn u_pad_smp_data_7 (.pad (pin_smp_data[7]), .p2c (pad_smp_data[7]));
  sg13g2_IOPadIn u_pad_smp_frame (.pad (pin_smp_frame), .p2c (pad_smp_frame));
  sg13g2_IOPadIn u_pad_smp_clk (.pad (pin_smp_clk), .p2c (pad_smp_clk));

  // east pads
  logic [7:0] pad_rpl_data;
  logic       pad_rpl_valid;
  logic       pad_rpl_clk;

  sg13g2_IOPadOut16mA u_pad_rpl_data_0 (.pad (rpl_data[0]), .c2p (pad_rpl_data[0]));
  sg13g2_IOPadOut16mA u_pad_rpl_data_1 (.pad (rpl_data[1]), .c2p (pad_rpl_data[1]));
  sg13g2_IOPadOut16mA u_pad_rpl_data_2 (.pad (rpl_data[2]), .c2p (pad_rpl_data[2]));
  sg13g2_IOPadOut16mA u_pad_rpl_data_3 (.pad (rpl_data[3]), .c2p (pad_rpl_data[3]));
  sg13g2_IOPadOut16mA u_pad_rpl_data_4 (.pad (rpl_data[4]), .c2p (pad_rpl_data[4]));
  sg13g2_IOPadOut16mA u_pad_rpl_data_5 (.pad (rpl_data[5]), .c2p (pad_rpl_data[5]));
  sg13g2_IOPadOut16mA u_pad_rpl_data_6 (.pad (rpl_data[6]), .c2p (pad_rpl_data[6]));
  sg13g2_IOPadOut16mA u_pad_rpl_data_7 (.pad (rpl_data[7]), .c2p (pad_rpl_data[7]));
  sg13g2_IOPadOut16mA u_pad_rpl_valid (.pad (rpl_valid), .c2p (pad_rpl_valid));
  sg13g2_IOPadOut16mA u_pad_rpl_clk (.pad (rpl_clk), .c2p (pad_rpl_clk));

  // north pads
  logic pad_clk;
  logic pad_rst_n;
  logic pad_spi_sclk;
  logic pad_spi_cs_n;
  logic pad_spi_mosi;
  logic pad_spi_miso;
  logic pad_spi_miso_en;
  logic pad_pps;
  logic pad_downlink_ready;

  sg13g2_IOPadIn u_pad_clk (.pad (pin_clk), .p2c (pad_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad (pin_rst_n), .p2c (pad_rst_n));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad (pin_spi_sclk), .p2c (pad_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad (pin_spi_cs_n), .p2c (pad_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad (pin_spi_mosi), .p2c (pad_spi_mosi));
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (pad_spi_miso), .c2p_en (pad_spi_miso_en));
  sg13g2_IOPadIn u_pad_pps (.pad (pin_pps), .p2c (pad_pps));
  sg13g2_IOPadIn u_pad_downlink_ready (.pad (pin_downlink_ready), .p2c (pad_downlink_ready));

  // south pads
  logic pad_jtag_tck;
  logic pad_jtag_tms;
  logic pad_jtag_tdi;
  logic pad_jtag_tdo;
  logic pad_jtag_tdo_en;
  logic pad_jtag_trst_n;
  logic pad_test_mode;
  logic pad_scan_en;
  logic pad_bist_done;

  sg13g2_IOPadIn u_pad_jtag_tck (.pad (pin_jtag_tck), .p2c (pad_jtag_tck));
  sg13g2_IOPadIn u_pad_jtag_tms (.pad (pin_jtag_tms), .p2c (pad_jtag_tms));
  sg13g2_IOPadIn u_pad_jtag_tdi (.pad (pin_jtag_tdi), .p2c (pad_jtag_tdi));
  sg13g2_IOPadTriOut16mA u_pad_jtag_tdo (.pad (jtag_tdo), .c2p (pad_jtag_tdo), .c2p_en (pad_jtag_tdo_en));
  sg13g2_IOPadIn u_pad_jtag_trst_n (.pad (pin_jtag_trst_n), .p2c (pad_jtag_trst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad (pin_test_mode), .p2c (pad_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad (pin_scan_en), .p2c (pad_scan_en));
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad (bist_done), .c2p (pad_bist_done));

  // Boundary cell 0 is next to TDO. The chain runs clockwise round the ring
  // from the TDI pad, so each cell sits beside its own pad. The BSDL
  // generator checks these numbers against the ring order of the flow.
  localparam int BSR_SCAN_EN = 0;
  localparam int BSR_BIST_DONE = 1;
  localparam int BSR_RPL_DATA_0 = 2;
  localparam int BSR_RPL_DATA_1 = 3;
  localparam int BSR_RPL_DATA_2 = 4;
  localparam int BSR_RPL_DATA_3 = 5;
  localparam int BSR_RPL_CLK = 6;
  localparam int BSR_RPL_VALID = 7;
  localparam int BSR_RPL_DATA_4 = 8;
  localparam int BSR_RPL_DATA_5 = 9;
  localparam int BSR_RPL_DATA_6 = 10;
  localparam int BSR_RPL_DATA_7 = 11;
  localparam int BSR_DOWNLINK_READY = 12;
  localparam int BSR_PPS = 13;
  localparam int BSR_RST_N = 14;
  localparam int BSR_CLK = 15;
  localparam int BSR_SPI_MISO_EN = 16;
  localparam int BSR_SPI_MISO = 17;
  localparam int BSR_SPI_MOSI = 18;
  localparam int BSR_SPI_CS_N = 19;
  localparam int BSR_SPI_SCLK = 20;
  localparam int BSR_SMP_DATA_7 = 21;
  localparam int BSR_SMP_DATA_6 = 22;
  localparam int BSR_SMP_DATA_5 = 23;
  localparam int BSR_SMP_DATA_4 = 24;
  localparam int BSR_SMP_FRAME = 25;
  localparam int BSR_SMP_CLK = 26;
  localparam int BSR_SMP_DATA_3 = 27;
  localparam int BSR_SMP_DATA_2 = 28;
  localparam int BSR_SMP_DATA_1 = 29;
  localparam int BSR_SMP_DATA_0 = 30;
  localparam int BSR_LENGTH = 31;

  // cells that drive their pad under EXTEST
  localparam logic [BSR_LENGTH-1:0] BSR_DRIVE =
      (BSR_LENGTH'(1) << BSR_RPL_DATA_0) |
      (BSR_LENGTH'(1) << BSR_RPL_DATA_1) |
      (BSR_LENGTH'(1) << BSR_RPL_DATA_2) |
      (BSR_LENGTH'(1) << BSR_RPL_DATA_3) |
      (BSR_LENGTH'(1) << BSR_RPL_DATA_4) |
      (BSR_LENGTH'(1) << BSR_RPL_DATA_5) |
      (BSR_LENGTH'(1) << BSR_RPL_DATA_6) |
      (BSR_LENGTH'(1) << BSR_RPL_DATA_7) |
      (BSR_LENGTH'(1) << BSR_RPL_VALID) |
      (BSR_LENGTH'(1) << BSR_RPL_CLK) |
      (BSR_LENGTH'(1) << BSR_SPI_MISO) |
      (BSR_LENGTH'(1) << BSR_SPI_MISO_EN) |
      (BSR_LENGTH'(1) << BSR_BIST_DONE);

  // test access port
  logic bsr_capture;
  logic bsr_shift;
  logic bsr_update;
  logic bsr_mode;
  logic [BSR_LENGTH:0] bsr_chain;
  logic core_bist_done;
  logic core_bist_fail;
  logic bist_start_toggle;

  msd_tap u_tap (
    .tck               (pad_jtag_tck),
    .trst_n            (pad_jtag_trst_n),
    .rst_n             (pad_rst_n),
    .tms               (pad_jtag_tms),
    .tdi               (pad_jtag_tdi),
    .tdo               (pad_jtag_tdo),
    .tdo_en            (pad_jtag_tdo_en),
    .bsr_capture       (bsr_capture),
    .bsr_shift         (bsr_shift),
    .bsr_update        (bsr_update),
    .bsr_mode          (bsr_mode),
    .bsr_serial_in     (bsr_chain[BSR_LENGTH]),
    .bsr_serial_out    (bsr_chain[0]),
    .bist_done         (core_bist_done),
    .bist_fail         (core_bist_fail),
    .bist_start_toggle (bist_start_toggle)
  );

  // boundary register
  logic [BSR_LENGTH-1:0] bsr_in;
  logic [BSR_LENGTH-1:0] bsr_out;

  for (genvar index = 0; index < BSR_LENGTH; index++) begin : g_bsr
    msd_bsr_cell #(
      .DRIVE (BSR_DRIVE[index])
    ) u_cell (
      .tck        (pad_jtag_tck),
      .trst_n     (pad_jtag_trst_n),
      .capture    (bsr_capture),
      .shift      (bsr_shift),
      .update     (bsr_update),
      .mode       (bsr_mode),
      .serial_in  (bsr_chain[index + 1]),
      .serial_out (bsr_chain[index]),
      .data_in    (bsr_in[index]),
      .data_out   (bsr_out[index])
    );
  end

  // observed inputs
  // Clock nets do not pass through their cells, which only watch them.
  assign bsr_in[BSR_SMP_DATA_0] = pad_smp_data[0];
  assign bsr_in[BSR_SMP_DATA_1] = pad_smp_data[1];
  assign bsr_in[BSR_SMP_DATA_2] = pad_smp_data[2];
  assign bsr_in[BSR_SMP_DATA_3] = pad_smp_data[3];
  assign bsr_in[BSR_SMP_DATA_4] = pad_smp_data[4];
  assign bsr_in[BSR_SMP_DATA_5] = pad_smp_data[5];
  assign bsr_in[BSR_SMP_DATA_6] = pad_smp_data[6];
  assign bsr_in[BSR_SMP_DATA_7] = pad_smp_data[7];
  assign bsr_in[BSR_SMP_FRAME] = pad_smp_frame;
  assign bsr_in[BSR_SMP_CLK] = pad_smp_clk;
  assign bsr_in[BSR_CLK] = pad_clk;
  assign bsr_in[BSR_RST_N] = pad_rst_n;
  assign bsr_in[BSR_SPI_SCLK] = pad_spi_sclk;
  assign bsr_in[BSR_SPI_CS_N] = pad_spi_cs_n;
  assign bsr_in[BSR_SPI_MOSI] = pad_spi_mosi;
  assign bsr_in[BSR_PPS] = pad_pps;
  assign bsr_in[BSR_DOWNLINK_READY] = pad_downlink_ready;
  assign bsr_in[BSR_SCAN_EN] = pad_scan_en;

  logic [7:0] core_smp_data;
  logic       core_smp_frame;
  logic       core_rst_n;
  logic       core_spi_sclk;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_pps;
  logic       core_downlink_ready;
  logic       core_scan_en;

  assign core_smp_data[0] = bsr_out[BSR_SMP_DATA_0];
  assign core_smp_data[1] = bsr_out[BSR_SMP_DATA_1];
  assign core_smp_data[2] = bsr_out[BSR_SMP_DATA_2];
  assign core_smp_data[3] = bsr_out[BSR_SMP_DATA_3];
  assign core_smp_data[4] = bsr_out[BSR_SMP_DATA_4];
  assign core_smp_data[5] = bsr_out[BSR_SMP_DATA_5];
  assign core_smp_data[6] = bsr_out[BSR_SMP_DATA_6];
  assign core_smp_data[7] = bsr_out[BSR_SMP_DATA_7];
  assign core_smp_frame = bsr_out[BSR_SMP_FRAME];
  assign core_rst_n = bsr_out[BSR_RST_N];
  assign core_spi_sclk = bsr_out[BSR_SPI_SCLK];
  assign core_spi_cs_n = bsr_out[BSR_SPI_CS_N];
  assign core_spi_mosi = bsr_out[BSR_SPI_MOSI];
  assign core_pps = bsr_out[BSR_PPS];
  assign core_downlink_ready = bsr_out[BSR_DOWNLINK_READY];
  assign core_scan_en = bsr_out[BSR_SCAN_EN];

  // scan chain outputs
  // The flow stitches chain i from smp_data[i] to rpl_data[i]. The mux sits
  // ahead of the boundary cell, so EXTEST still owns the pad.
  logic [7:0] core_rpl_data;
  logic [3:0] scan_out;
  logic [7:0] rpl_data_muxed;

  assign rpl_data_muxed[3:0] = pad_test_mode ? scan_out : core_rpl_data[3:0];
  assign rpl_data_muxed[7:4] = core_rpl_data[7:4];

  // driven outputs
  logic core_rpl_valid;
  logic core_rpl_clk;
  logic core_spi_miso;
  logic core_spi_miso_oe;

  assign bsr_in[BSR_RPL_DATA_0] = rpl_data_muxed[0];
  assign bsr_in[BSR_RPL_DATA_1] = rpl_data_muxed[1];
  assign bsr_in[BSR_RPL_DATA_2] = rpl_data_muxed[2];
  assign bsr_in[BSR_RPL_DATA_3] = rpl_data_muxed[3];
  assign bsr_in[BSR_RPL_DATA_4] = rpl_data_muxed[4];
  assign bsr_in[BSR_RPL_DATA_5] = rpl_data_muxed[5];
  assign bsr_in[BSR_RPL_DATA_6] = rpl_data_muxed[6];
  assign bsr_in[BSR_RPL_DATA_7] = rpl_data_muxed[7];
  assign bsr_in[BSR_RPL_VALID] = core_rpl_valid;
  assign bsr_in[BSR_RPL_CLK] = core_rpl_clk;
  assign bsr_in[BSR_SPI_MISO] = core_spi_miso;
  assign bsr_in[BSR_SPI_MISO_EN] = core_spi_miso_oe;
  assign bsr_in[BSR_BIST_DONE] = core_bist_done;

  assign pad_rpl_data[0] = bsr_out[BSR_RPL_DATA_0];
  assign pad_rpl_data[1] = bsr_out[BSR_RPL_DATA_1];
  assign pad_rpl_data[2] = bsr_out[BSR_RPL_DATA_2];
  assign pad_rpl_data[3] = bsr_out[BSR_RPL_DATA_3];
  assign pad_rpl_data[4] = bsr_out[BSR_RPL_DATA_4];
  assign pad_rpl_data[5] = bsr_out[BSR_RPL_DATA_5];
  assign pad_rpl_data[6] = bsr_out[BSR_RPL_DATA_6];
  assign pad_rpl_data[7] = bsr_out[BSR_RPL_DATA_7];
  assign pad_rpl_valid = bsr_out[BSR_RPL_VALID];
  assign pad_rpl_clk = bsr_out[BSR_RPL_CLK];
  assign pad_spi_miso = bsr_out[BSR_SPI_MISO];
  assign pad_spi_miso_en = bsr_out[BSR_SPI_MISO_EN];
  assign pad_bist_done = bsr_out[BSR_BIST_DONE];

  // core
  msd_core u_core (
    .clk               (pad_clk),
    .rst_n             (core_rst_n),
    .test_mode         (pad_test_mode),
    .scan_en           (core_scan_en),
    .scan_in           (pad_smp_data[3:0]),
    .scan_out          (scan_out),
    .smp_clk           (pad_smp_clk),
    .smp_data          (core_smp_data),
    .smp_frame         (core_smp_frame),
    .rpl_data          (core_rpl_data),
    .rpl_valid         (core_rpl_valid),
    .rpl_clk           (core_rpl_clk),
    .spi_sclk          (core_spi_sclk),
    .spi_cs_n          (core_spi_cs_n),
    .spi_mosi          (core_spi_mosi),
    .spi_miso          (core_spi_miso),
    .spi_miso_oe       (core_spi_miso_oe),
    .pps               (core_pps),
    .downlink_ready    (core_downlink_ready),
    .bist_start_toggle (bist_start_toggle),
    .bist_done         (core_bist_done),
    .bist_fail         (core_bist_fail)
  );

endmodule
