// The part that this source builds. By default it is release 1.0's one-lane cru_chip; the define
// CRU_DUAL builds the two-lane cru_chip_dual, with the same pads and pinout, and its own IDCODE
// part number. The lane count and the IDCODE come from this one selection.
`ifdef CRU_DUAL
module cru_chip_dual (
`else
module cru_chip (
`endif
  input  wire        lin_clk,
  input  wire [29:0] lin_data,
  input  wire        lin_valid,
  input  wire        lin_frame,

  output wire        lout_clk,
  output wire [15:0] lout_z,
  output wire        lout_valid,
  output wire        lout_frame,

  input  wire        clk,
  input  wire        rst_n,

  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,

  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  input  wire        jtag_trst_n,
  output wire        jtag_tdo,

  input  wire        test_mode,
  output wire        irq
);

  // lane count of the core, and IDCODE: version 1, part number (0C5A one lane, 0C5B two lanes),
  // manufacturer 000, and the mandatory one
`ifdef CRU_DUAL
  localparam int          LANES  = 2;
  localparam logic [31:0] IDCODE = 32'h10C5B001;
`else
  localparam int          LANES  = 1;
  localparam logic [31:0] IDCODE = 32'h10C5A001;
`endif

  wire         lin_clk_pad;
  wire  [29:0] lin_data_pad;
  wire         lin_valid_pad;
  wire         lin_frame_pad;
  wire         clk_pad;
  wire         rst_n_pad;
  wire         spi_sclk_pad;
  wire         spi_cs_n_pad;
  wire         spi_mosi_pad;
  wire         jtag_tck_pad;
  wire         jtag_tms_pad;
  wire         jtag_tdi_pad;
  wire         jtag_trst_n_pad;
  wire         test_mode_pad;

  logic        clk_link;
  logic [29:0] lin_data_core;
  logic        lin_valid_core;
  logic        lin_frame_core;
  logic [15:0] lout_z_func;
  logic [15:0] lout_z_out;
  logic        lout_valid_core;
  logic        lout_frame_core;
  logic        clk_core;
  logic        rst_n_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        clk_tck;
  logic        jtag_tms_core;
  logic        jtag_tdi_core;
  logic        jtag_trst_n_core;
  logic        jtag_tdo_core;
  logic        test_mode_core;
  logic        irq_core;
  logic        scan_mode;
  logic [15:0] scan_out;

  // input ports drive the bidirectional pad pins through nets, which every simulator accepts
  assign lin_clk_pad = lin_clk;
  assign lin_data_pad = lin_data;
  assign lin_valid_pad = lin_valid;
  assign lin_frame_pad = lin_frame;
  assign clk_pad = clk;
  assign rst_n_pad = rst_n;
  assign spi_sclk_pad = spi_sclk;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;
  assign jtag_tck_pad = jtag_tck;
  assign jtag_tms_pad = jtag_tms;
  assign jtag_tdi_pad = jtag_tdi;
  assign jtag_trst_n_pad = jtag_trst_n;
  assign test_mode_pad = test_mode;

  // input pads
  cru_pad_in u_pad_lin_clk (
    .pad (lin_clk_pad),
    .core(clk_link)
  );

  cru_pad_in u_pad_lin_data_0 (
    .pad (lin_data_pad[0]),
    .core(lin_data_core[0])
  );

  cru_pad_in u_pad_lin_data_1 (
    .pad (lin_data_pad[1]),
    .core(lin_data_core[1])
  );

  cru_pad_in u_pad_lin_data_2 (
    .pad (lin_data_pad[2]),
    .core(lin_data_core[2])
  );

  cru_pad_in u_pad_lin_data_3 (
    .pad (lin_data_pad[3]),
    .core(lin_data_core[3])
  );

  cru_pad_in u_pad_lin_data_4 (
    .pad (lin_data_pad[4]),
    .core(lin_data_core[4])
  );

  cru_pad_in u_pad_lin_data_5 (
    .pad (lin_data_pad[5]),
    .core(lin_data_core[5])
  );

  cru_pad_in u_pad_lin_data_6 (
    .pad (lin_data_pad[6]),
    .core(lin_data_core[6])
  );

  cru_pad_in u_pad_lin_data_7 (
    .pad (lin_data_pad[7]),
    .core(lin_data_core[7])
  );

  cru_pad_in u_pad_lin_data_8 (
    .pad (lin_data_pad[8]),
    .core(lin_data_core[8])
  );

  cru_pad_in u_pad_lin_data_9 (
    .pad (lin_data_pad[9]),
    .core(lin_data_core[9])
  );

  cru_pad_in u_pad_lin_data_10 (
    .pad (lin_data_pad[10]),
    .core(lin_data_core[10])
  );

  cru_pad_in u_pad_lin_data_11 (
    .pad (lin_data_pad[11]),
    .core(lin_data_core[11])
  );

  cru_pad_in u_pad_lin_data_12 (
    .pad (lin_data_pad[12]),
    .core(lin_data_core[12])
  );

  cru_pad_in u_pad_lin_data_13 (
    .pad (lin_data_pad[13]),
    .core(lin_data_core[13])
  );

  cru_pad_in u_pad_lin_data_14 (
    .pad (lin_data_pad[14]),
    .core(lin_data_core[14])
  );

  cru_pad_in u_pad_lin_data_15 (
    .pad (lin_data_pad[15]),
    .core(lin_data_core[15])
  );

  cru_pad_in u_pad_lin_data_16 (
    .pad (lin_data_pad[16]),
    .core(lin_data_core[16])
  );

  cru_pad_in u_pad_lin_data_17 (
    .pad (lin_data_pad[17]),
    .core(lin_data_core[17])
  );

  cru_pad_in u_pad_lin_data_18 (
    .pad (lin_data_pad[18]),
    .core(lin_data_core[18])
  );

  cru_pad_in u_pad_lin_data_19 (
    .pad (lin_data_pad[19]),
    .core(lin_data_core[19])
  );

  cru_pad_in u_pad_lin_data_20 (
    .pad (lin_data_pad[20]),
    .core(lin_data_core[20])
  );

  cru_pad_in u_pad_lin_data_21 (
    .pad (lin_data_pad[21]),
    .core(lin_data_core[21])
  );

  cru_pad_in u_pad_lin_data_22 (
    .pad (lin_data_pad[22]),
    .core(lin_data_core[22])
  );

  cru_pad_in u_pad_lin_data_23 (
    .pad (lin_data_pad[23]),
    .core(lin_data_core[23])
  );

  cru_pad_in u_pad_lin_data_24 (
    .pad (lin_data_pad[24]),
    .core(lin_data_core[24])
  );

  cru_pad_in u_pad_lin_data_25 (
    .pad (lin_data_pad[25]),
    .core(lin_data_core[25])
  );

  cru_pad_in u_pad_lin_data_26 (
    .pad (lin_data_pad[26]),
    .core(lin_data_core[26])
  );

  cru_pad_in u_pad_lin_data_27 (
    .pad (lin_data_pad[27]),
    .core(lin_data_core[27])
  );

  cru_pad_in u_pad_lin_data_28 (
    .pad (lin_data_pad[28]),
    .core(lin_data_core[28])
  );

  cru_pad_in u_pad_lin_data_29 (
    .pad (lin_data_pad[29]),
    .core(lin_data_core[29])
  );

  cru_pad_in u_pad_lin_valid (
    .pad (lin_valid_pad),
    .core(lin_valid_core)
  );

  cru_pad_in u_pad_lin_frame (
    .pad (lin_frame_pad),
    .core(lin_frame_core)
  );

  cru_pad_in u_pad_clk (
    .pad (clk_pad),
    .core(clk_core)
  );

  cru_pad_in u_pad_rst_n (
    .pad (rst_n_pad),
    .core(rst_n_core)
  );

  cru_pad_in u_pad_spi_sclk (
    .pad (spi_sclk_pad),
    .core(spi_sclk_core)
  );

  cru_pad_in u_pad_spi_cs_n (
    .pad (spi_cs_n_pad),
    .core(spi_cs_n_core)
  );

  cru_pad_in u_pad_spi_mosi (
    .pad (spi_mosi_pad),
    .core(spi_mosi_core)
  );

  cru_pad_in u_pad_jtag_tck (
    .pad (jtag_tck_pad),
    .core(clk_tck)
  );

  cru_pad_in u_pad_jtag_tms (
    .pad (jtag_tms_pad),
    .core(jtag_tms_core)
  );

  cru_pad_in u_pad_jtag_tdi (
    .pad (jtag_tdi_pad),
    .core(jtag_tdi_core)
  );

  cru_pad_in u_pad_jtag_trst_n (
    .pad (jtag_trst_n_pad),
    .core(jtag_trst_n_core)
  );

  cru_pad_in u_pad_test_mode (
    .pad (test_mode_pad),
    .core(test_mode_core)
  );

  // output pads
  cru_pad_out u_pad_lout_clk (
    .pad (lout_clk),
    .core(clk_link)
  );

  cru_pad_out u_pad_lout_z_0 (
    .pad (lout_z[0]),
    .core(lout_z_out[0])
  );

  cru_pad_out u_pad_lout_z_1 (
    .pad (lout_z[1]),
    .core(lout_z_out[1])
  );

  cru_pad_out u_pad_lout_z_2 (
    .pad (lout_z[2]),
    .core(lout_z_out[2])
  );

  cru_pad_out u_pad_lout_z_3 (
    .pad (lout_z[3]),
    .core(lout_z_out[3])
  );

  cru_pad_out u_pad_lout_z_4 (
    .pad (lout_z[4]),
    .core(lout_z_out[4])
  );

  cru_pad_out u_pad_lout_z_5 (
    .pad (lout_z[5]),
    .core(lout_z_out[5])
  );

  cru_pad_out u_pad_lout_z_6 (
    .pad (lout_z[6]),
    .core(lout_z_out[6])
  );

  cru_pad_out u_pad_lout_z_7 (
    .pad (lout_z[7]),
    .core(lout_z_out[7])
  );

  cru_pad_out u_pad_lout_z_8 (
    .pad (lout_z[8]),
    .core(lout_z_out[8])
  );

  cru_pad_out u_pad_lout_z_9 (
    .pad (lout_z[9]),
    .core(lout_z_out[9])
  );

  cru_pad_out u_pad_lout_z_10 (
    .pad (lout_z[10]),
    .core(lout_z_out[10])
  );

  cru_pad_out u_pad_lout_z_11 (
    .pad (lout_z[11]),
    .core(lout_z_out[11])
  );

  cru_pad_out u_pad_lout_z_12 (
    .pad (lout_z[12]),
    .core(lout_z_out[12])
  );

  cru_pad_out u_pad_lout_z_13 (
    .pad (lout_z[13]),
    .core(lout_z_out[13])
  );

  cru_pad_out u_pad_lout_z_14 (
    .pad (lout_z[14]),
    .core(lout_z_out[14])
  );

  cru_pad_out u_pad_lout_z_15 (
    .pad (lout_z[15]),
    .core(lout_z_out[15])
  );

  cru_pad_out u_pad_lout_valid (
    .pad (lout_valid),
    .core(lout_valid_core)
  );

  cru_pad_out u_pad_lout_frame (
    .pad (lout_frame),
    .core(lout_frame_core)
  );

  cru_pad_out u_pad_spi_miso (
    .pad (spi_miso),
    .core(spi_miso_core)
  );

  cru_pad_out u_pad_jtag_tdo (
    .pad (jtag_tdo),
    .core(jtag_tdo_core)
  );

  cru_pad_out u_pad_irq (
    .pad (irq),
    .core(irq_core)
  );

  // supply pads
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_3 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_4 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_3 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_4 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_2 ();

  // scan outputs replace the bins in scan mode
  assign lout_z_out = scan_mode ? scan_out : lout_z_func;

  cru_core #(
    .LANES (LANES),
    .IDCODE(IDCODE)
  ) u_core (
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .clk_tck    (clk_tck),
    .rst_n      (rst_n_core),
    .lin_data   (lin_data_core),
    .lin_valid  (lin_valid_core),
    .lin_frame  (lin_frame_core),
    .lout_z     (lout_z_func),
    .lout_valid (lout_valid_core),
    .lout_frame (lout_frame_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .jtag_tms   (jtag_tms_core),
    .jtag_tdi   (jtag_tdi_core),
    .jtag_trst_n(jtag_trst_n_core),
    .jtag_tdo   (jtag_tdo_core),
    .test_mode  (test_mode_core),
    .irq        (irq_core),
    .scan_mode  (scan_mode),
    .scan_in    (lin_data_core[15:0]),
    .scan_out   (scan_out)
  );

endmodule
