module cru_sram_2p (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        scan_mode,

  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic [7:0]  bist_cmp_addr,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr
);

  logic [31:0] dout;
  logic [31:0] dout_q;
  logic        read_pending;
  logic        write_men;
  logic        read_men;
  logic        test_write_men;
  logic        test_read_men;

  // memories stay idle in scan mode
  assign write_men      = write_en & ~scan_mode;
  assign read_men       = read_en & ~scan_mode;
  assign test_write_men = bist_men & bist_wen & ~scan_mode;
  assign test_read_men  = bist_men & bist_ren & ~scan_mode;

  // port A writes, port B reads; both test clocks are the read clock
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (write_clk),
    .A_MEN      (write_men),
    .A_WEN      (write_men),
    .A_REN      (1'b0),
    .A_ADDR     (write_addr),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (read_clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (test_write_men),
    .A_BIST_WEN (test_write_men),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN ({32{bist_data}}),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (read_clk),
    .B_MEN      (read_men),
    .B_WEN      (1'b0),
    .B_REN      (read_men),
    .B_ADDR     (read_addr),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (dout),
    .B_BM       (32'd0),
    .B_BIST_CLK (read_clk),
    .B_BIST_EN  (bist_en),
    .B_BIST_MEN (test_read_men),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (test_read_men),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

  // read data flops at the macro edge
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bist_en ? test_read_men : read_men;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      dout_q <= dout;
    end
  end

  assign read_data = dout_q;

  // comparator and first failing address
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      bist_fail      <= 1'b0;
      bist_fail_addr <= 8'd0;
    end else if (bist_clear) begin
      bist_fail      <= 1'b0;
      bist_fail_addr <= 8'd0;
    end else if (bist_cmp && !bist_fail && (dout_q != {32{bist_expect}})) begin
      bist_fail      <= 1'b1;
      bist_fail_addr <= bist_cmp_addr;
    end
  end

endmodule
