module cru_sram_1p #(
  parameter int WIDTH = 48,
  parameter int USED = 41
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_mode,

  input  logic            men,
  input  logic            wen,
  input  logic            ren,
  input  logic [7:0]      addr,
  input  logic [USED-1:0] wdata,
  output logic [USED-1:0] rdata,

  input  logic            bist_en,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [7:0]      bist_addr,
  input  logic            bist_data,
  input  logic            bist_cmp,
  input  logic            bist_expect,
  input  logic [7:0]      bist_cmp_addr,
  input  logic            bist_clear,
  output logic            bist_fail,
  output logic [7:0]      bist_fail_addr
);

  logic [WIDTH-1:0] dout;
  logic [WIDTH-1:0] dout_q;
  logic             read_pending;
  logic             func_men;
  logic             test_men;
  logic [WIDTH-1:0] din_full;

  // memories stay idle in scan mode
  assign func_men = men & ~scan_mode;
  assign test_men = bist_men & ~scan_mode;

  // spare data bits are written low
  assign din_full = WIDTH'(wdata);

  generate
    if (WIDTH == 48) begin : g_w48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (func_men),
        .A_WEN      (wen),
        .A_REN      (ren),
        .A_ADDR     (addr),
        .A_DIN      (din_full),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       ({WIDTH{1'b1}}),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en),
        .A_BIST_MEN (test_men),
        .A_BIST_WEN (bist_wen),
        .A_BIST_REN (bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN ({WIDTH{bist_data}}),
        .A_BIST_BM  ({WIDTH{1'b1}})
      );
    end else begin : g_w64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (func_men),
        .A_WEN      (wen),
        .A_REN      (ren),
        .A_ADDR     (addr),
        .A_DIN      (din_full),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       ({WIDTH{1'b1}}),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en),
        .A_BIST_MEN (test_men),
        .A_BIST_WEN (bist_wen),
        .A_BIST_REN (bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN ({WIDTH{bist_data}}),
        .A_BIST_BM  ({WIDTH{1'b1}})
      );
    end
  endgenerate

  // read data flops at the macro edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bist_en ? (test_men & bist_ren) : (func_men & ren);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      dout_q <= dout;
    end
  end

  assign rdata = dout_q[USED-1:0];

  // comparator and first failing address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail      <= 1'b0;
      bist_fail_addr <= 8'd0;
    end else if (bist_clear) begin
      bist_fail      <= 1'b0;
      bist_fail_addr <= 8'd0;
    end else if (bist_cmp && !bist_fail && (dout_q != {WIDTH{bist_expect}})) begin
      bist_fail      <= 1'b1;
      bist_fail_addr <= bist_cmp_addr;
    end
  end

endmodule
