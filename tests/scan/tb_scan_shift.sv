`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int         CHAINS       = 16;
  localparam real        TCK_PERIOD   = 100.0;
  localparam real        STROBE_DELAY = 5.0;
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
  int               hold_errors [CHAINS];
  int               missed_strobes;
  int               failed;
  string            vcd_file;
  realtime          window_start;
  real              shift_period;
  real              input_delay;
  real              clock_start;

  // strobe and hold of lout_z
  logic              strobe_due;
  logic              strobe_taken;
  logic [CHAINS-1:0] strobed;
  logic              holding;
  realtime           strobe_time;
  logic [CHAINS-1:0] last_z;
  logic [CHAINS-1:0] moved;
  realtime           moved_at [CHAINS];

  function automatic int int_plusarg(input string name, input int fallback);
    string text;
    string rest;
    int    value;
    if (!$value$plusargs({name, "=%s"}, text)) begin
      return fallback;
    end
    if ($sscanf(text, "%d%s", value, rest) != 1) begin
      $fatal(1, "+%s=%s is not a whole number", name, text);
    end
    return value;
  endfunction

  function automatic real real_plusarg(input string name, input real fallback);
    string text;
    string rest;
    real   value;
    if (!$value$plusargs({name, "=%s"}, text)) begin
      return fallback;
    end
    if ($sscanf(text, "%f%s", value, rest) != 1) begin
      $fatal(1, "+%s=%s is not a number", name, text);
    end
    return value;
  endfunction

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

  // A bit of lout_z that moves between its strobe and the next rising edge of lout_clk fails. A
  // move at the time of that edge belongs to the edge.
  task automatic end_hold();
    if (holding) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (moved[chain] && moved_at[chain] < $realtime) begin
          hold_errors[chain]++;
          if (hold_errors[chain] <= REPORTED) begin
            $display("chain %0d: lout_z strobed %b at %0.3f ns moved at %0.3f ns", chain, strobed[chain],
                     strobe_time, moved_at[chain]);
          end
        end
      end
    end
    holding = 1'b0;
  endtask

  always @(lout_z) begin
    if (holding) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (lout_z[chain] !== last_z[chain] && !moved[chain]) begin
          moved[chain]    = 1'b1;
          moved_at[chain] = $realtime;
        end
      end
    end
    last_z = lout_z;
  end

  always @(posedge lout_clk) begin
    end_hold();
    if (strobe_due) begin
      strobe_due = 1'b0;
      #(STROBE_DELAY);
      strobed      = lout_z;
      strobe_time  = $realtime;
      strobe_taken = 1'b1;
      moved        = '0;
      holding      = 1'b1;
    end
  end

  initial begin
    int seed;
    clk          = 1'b0;
    lin_clk      = 1'b0;
    lin_data     = '0;
    lin_valid    = 1'b0;
    lin_frame    = 1'b0;
    rst_n        = 1'b1;
    spi_sclk     = 1'b0;
    spi_cs_n     = 1'b1;
    spi_mosi     = 1'b0;
    jtag_tck     = 1'b0;
    jtag_tms     = 1'b1;
    jtag_tdi     = 1'b0;
    jtag_trst_n  = 1'b0;
    test_mode    = 1'b1;
    strobe_due   = 1'b0;
    strobe_taken = 1'b0;
    holding      = 1'b0;

    seed         = int_plusarg("seed", 1);
    shift_period = real_plusarg("shift_period_ns", 40.0);
    input_delay  = real_plusarg("input_delay_ns", 1.0);
    clock_start  = real_plusarg("clock_start_ns", 50.0);
    if (shift_period <= 0.0 || input_delay < 0.0 || input_delay >= shift_period / 2 || clock_start < 0.0) begin
      $fatal(1, "+shift_period_ns=%0.3f, +input_delay_ns=%0.3f or +clock_start_ns=%0.3f out of range",
             shift_period, input_delay, clock_start);
    end
    void'($urandom(seed));
    read_lengths();
    shifted = longest + EXTRA_BITS;
    pattern = new[shifted];
    foreach (pattern[cycle]) begin
      pattern[cycle] = CHAINS'($urandom());
    end

    #(clock_start);
    load_scan_mode();

    // activity for the test-mode power, over the whole shift
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end
    window_start = $realtime;

    // The bit applied in cycle n reaches the last flop of a chain of length L at the rising edge
    // that starts cycle n + L, and is strobed in that cycle.
    for (int cycle = 0; cycle < shifted + longest; cycle++) begin
      strobe_due   = 1'b1;
      strobe_taken = 1'b0;
      clk          = 1'b1;
      lin_clk      = 1'b1;
      #(input_delay);
      lin_data[CHAINS-1:0] = cycle < shifted ? pattern[cycle] : CHAINS'($urandom());
      #(shift_period / 2 - input_delay);
      clk     = 1'b0;
      lin_clk = 1'b0;
      #(shift_period / 2);

      if (!strobe_taken) begin
        missed_strobes++;
        if (missed_strobes <= REPORTED) begin
          $display("cycle %0d: lout_z not strobed within the cycle", cycle);
        end
        continue;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int applied;
        applied = cycle - lengths[chain];
        if (applied >= 0 && applied < shifted) begin
          checked[chain]++;
          if (strobed[chain] !== pattern[applied][chain]) begin
            errors[chain]++;
            if (errors[chain] <= REPORTED) begin
              $display("chain %0d: bit %0d read %b in cycle %0d, shifted in %b", chain, applied, strobed[chain],
                       cycle, pattern[applied][chain]);
            end
          end
        end
      end
    end
    end_hold();

    $display("POWER WINDOW %0.3f %0.3f ns", window_start, $realtime);
    if (vcd_file != "") $dumpoff;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong, %0d not held", chain, lengths[chain],
               checked[chain], errors[chain], hold_errors[chain]);
      if (errors[chain] > 0 || hold_errors[chain] > 0 || checked[chain] != shifted) begin
        failed++;
      end
    end
    if (missed_strobes > 0) begin
      $display("%0d shift cycles without a strobe of lout_z", missed_strobes);
    end
    if (failed > 0 || missed_strobes > 0) begin
      $error("%0d of %0d chains failed to shift", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
