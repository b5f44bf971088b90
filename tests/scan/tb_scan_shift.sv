`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int         CHAINS       = 16;
  localparam real        SHIFT_PERIOD = 40.0;
  localparam real        TCK_PERIOD   = 100.0;
  localparam int         EXTRA_BITS   = 32;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam int         REPORTED     = 5;

  logic        clk;
  logic        lin_clk;
  logic [29:0] lin_data;
  logic        lin_valid;
  logic        lin_frame;
  logic        rst_n;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_trst_n;
  logic        test_mode;
  wire         lout_clk;
  wire  [15:0] lout_z;
  wire         lout_valid;
  wire         lout_frame;
  wire         spi_miso;
  wire         jtag_tdo;
  wire         irq;

`ifdef CRU_DUAL
  cru_chip_dual dut (
`else
  cru_chip dut (
`endif
    .lin_clk    (lin_clk),
    .lin_data   (lin_data),
    .lin_valid  (lin_valid),
    .lin_frame  (lin_frame),
    .lout_clk   (lout_clk),
    .lout_z     (lout_z),
    .lout_valid (lout_valid),
    .lout_frame (lout_frame),
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .jtag_tck   (jtag_tck),
    .jtag_tms   (jtag_tms),
    .jtag_tdi   (jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo   (jtag_tdo),
    .test_mode  (test_mode),
    .irq        (irq)
  );

  int               lengths [CHAINS];
  int               longest;
  int               shifted;
  logic [CHAINS-1:0] pattern [];
  int               checked [CHAINS];
  int               errors [CHAINS];
  int               failed;
  string            vcd_file;
  realtime          window_start;

  task automatic tck_cycle(input logic tms, input logic tdi);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2);
    jtag_tck = 1'b1;
    #(TCK_PERIOD / 2);
    jtag_tck = 1'b0;
  endtask

  task automatic read_lengths();
    string path;
    int    file;
    if (!$value$plusargs("chain_lengths=%s", path)) begin
      $fatal(1, "no +chain_lengths=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", lengths[chain]) != 1 || lengths[chain] < 1) begin
        $fatal(1, "%s holds no length for chain %0d", path, chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    $fclose(file);
  endtask

  // scan mode through the TAP: controller reset, then SCAN_MODE into the instruction register
  task automatic load_scan_mode();
    jtag_trst_n = 1'b0;
    repeat (4) tck_cycle(1'b1, 1'b0);
    jtag_trst_n = 1'b1;
    repeat (5) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tck_cycle(bit_index == 3, IR_SCAN_MODE[bit_index]);
    end
    tck_cycle(1'b1, 1'b0);
    repeat (2) tck_cycle(1'b0, 1'b0);
  endtask

  initial begin
    int seed;
    clk         = 1'b0;
    lin_clk     = 1'b0;
    lin_data    = '0;
    lin_valid   = 1'b0;
    lin_frame   = 1'b0;
    rst_n       = 1'b1;
    spi_sclk    = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    jtag_tck    = 1'b0;
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;
    jtag_trst_n = 1'b0;
    test_mode   = 1'b1;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_lengths();
    shifted = longest + EXTRA_BITS;
    pattern = new[shifted];
    foreach (pattern[cycle]) begin
      pattern[cycle] = CHAINS'($urandom());
    end

    load_scan_mode();

    // activity for the test-mode power, over the whole shift
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end
    window_start = $realtime;

    // Inputs change and outputs are read while both clocks are low. Before rising edge n the last
    // flop of a chain of length L holds the bit applied before edge n - L.
    for (int cycle = 0; cycle < shifted + longest; cycle++) begin
      lin_data[CHAINS-1:0] = cycle < shifted ? pattern[cycle] : CHAINS'($urandom());
      #(SHIFT_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int applied;
        applied = cycle - lengths[chain];
        if (applied >= 0 && applied < shifted) begin
          checked[chain]++;
          if (lout_z[chain] !== pattern[applied][chain]) begin
            errors[chain]++;
            if (errors[chain] <= REPORTED) begin
              $display("chain %0d: bit %0d read %b at cycle %0d, shifted in %b", chain, applied,
                       lout_z[chain], cycle, pattern[applied][chain]);
            end
          end
        end
      end
      clk     = 1'b1;
      lin_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk     = 1'b0;
      lin_clk = 1'b0;
    end

    $display("POWER WINDOW %0.3f %0.3f ns", window_start, $realtime);
    if (vcd_file != "") $dumpoff;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, lengths[chain], checked[chain],
               errors[chain]);
      if (errors[chain] > 0 || checked[chain] != shifted) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("%0d of %0d chains failed to shift", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
