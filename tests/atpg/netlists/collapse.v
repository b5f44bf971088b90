// inverter chain into a fanout stem, a nand2 and an a21oi, captured by a chain of three
module collapse (clk,
    jtag_tck,
    jtag_tdi,
    jtag_tms,
    jtag_trst_n,
    lin_clk,
    lin_frame,
    lin_valid,
    rst_n,
    spi_cs_n,
    spi_mosi,
    spi_sclk,
    test_mode,
    lin_data,
    lout_z);
 input clk;
 input jtag_tck;
 input jtag_tdi;
 input jtag_tms;
 input jtag_trst_n;
 input lin_clk;
 input lin_frame;
 input lin_valid;
 input rst_n;
 input spi_cs_n;
 input spi_mosi;
 input spi_sclk;
 input test_mode;
 input [0:0] lin_data;
 output [0:0] lout_z;

 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire net_clk;
 wire net_jtag_tck;
 wire net_jtag_tdi;
 wire net_jtag_tms;
 wire net_jtag_trst_n;
 wire net_lin_clk;
 wire net_lin_data_0;
 wire net_lin_frame;
 wire net_lin_valid;
 wire net_rst_n;
 wire net_spi_cs_n;
 wire net_spi_mosi;
 wire net_spi_sclk;
 wire net_test_mode;
 wire \u_core.scan_q[0] ;
 wire \u_core.scan_q[1] ;
 wire \u_core.scan_q[2] ;

 sg13g2_inv_1 _101_ (.A(net_lin_valid),
    .Y(_01_));
 sg13g2_inv_1 _102_ (.A(_01_),
    .Y(_02_));
 sg13g2_inv_1 _103_ (.A(_02_),
    .Y(_03_));
 sg13g2_nand2_1 _104_ (.Y(_04_),
    .A(_03_),
    .B(net_lin_frame));
 sg13g2_a21oi_1 _105_ (.A1(_04_),
    .A2(net_spi_mosi),
    .Y(_05_),
    .B1(net_spi_sclk));
 sg13g2_sdfrbpq_1 \u_core.scan_q[0]$_DFF_PP0_  (.Q(\u_core.scan_q[0] ),
    .CLK(net_clk),
    .RESET_B(net_rst_n),
    .SCD(net_lin_data_0),
    .D(_03_),
    .SCE(net_test_mode));
 sg13g2_sdfrbpq_1 \u_core.scan_q[1]$_DFF_PP0_  (.Q(\u_core.scan_q[1] ),
    .CLK(net_clk),
    .RESET_B(net_rst_n),
    .SCD(\u_core.scan_q[0] ),
    .D(_05_),
    .SCE(net_test_mode));
 sg13g2_sdfrbpq_1 \u_core.scan_q[2]$_DFF_PP0_  (.Q(\u_core.scan_q[2] ),
    .CLK(net_clk),
    .RESET_B(net_rst_n),
    .SCD(\u_core.scan_q[1] ),
    .D(net_spi_mosi),
    .SCE(net_test_mode));
 sg13g2_IOPadIn \u_pad_clk.u_pad  (.p2c(net_clk),
    .pad(clk));
 sg13g2_IOPadIn \u_pad_jtag_tck.u_pad  (.p2c(net_jtag_tck),
    .pad(jtag_tck));
 sg13g2_IOPadIn \u_pad_jtag_tdi.u_pad  (.p2c(net_jtag_tdi),
    .pad(jtag_tdi));
 sg13g2_IOPadIn \u_pad_jtag_tms.u_pad  (.p2c(net_jtag_tms),
    .pad(jtag_tms));
 sg13g2_IOPadIn \u_pad_jtag_trst_n.u_pad  (.p2c(net_jtag_trst_n),
    .pad(jtag_trst_n));
 sg13g2_IOPadIn \u_pad_lin_clk.u_pad  (.p2c(net_lin_clk),
    .pad(lin_clk));
 sg13g2_IOPadIn \u_pad_lin_data_0.u_pad  (.p2c(net_lin_data_0),
    .pad(lin_data[0]));
 sg13g2_IOPadIn \u_pad_lin_frame.u_pad  (.p2c(net_lin_frame),
    .pad(lin_frame));
 sg13g2_IOPadIn \u_pad_lin_valid.u_pad  (.p2c(net_lin_valid),
    .pad(lin_valid));
 sg13g2_IOPadOut16mA \u_pad_lout_z_0.u_pad  (.c2p(\u_core.scan_q[2] ),
    .pad(lout_z[0]));
 sg13g2_IOPadIn \u_pad_rst_n.u_pad  (.p2c(net_rst_n),
    .pad(rst_n));
 sg13g2_IOPadIn \u_pad_spi_cs_n.u_pad  (.p2c(net_spi_cs_n),
    .pad(spi_cs_n));
 sg13g2_IOPadIn \u_pad_spi_mosi.u_pad  (.p2c(net_spi_mosi),
    .pad(spi_mosi));
 sg13g2_IOPadIn \u_pad_spi_sclk.u_pad  (.p2c(net_spi_sclk),
    .pad(spi_sclk));
 sg13g2_IOPadIn \u_pad_test_mode.u_pad  (.p2c(net_test_mode),
    .pad(test_mode));
endmodule
