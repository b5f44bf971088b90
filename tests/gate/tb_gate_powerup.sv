`timescale 1ns / 1ps

module tb_gate_powerup;

  localparam real LIN_PERIOD = 10.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real RESET_CLEAR = 20.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int WINDOW_CYCLES = 3000;
  localparam real SPI_HALF_PERIOD = 50.0;
  localparam real SPI_FRAME_GAP = 100.0;

  localparam logic [6:0] CHIP_ID = 7'h00;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [31:0] CHIP_ID_VALUE = 32'h4352_5531;

  // RUN, GRID_LOST, CLEAR_BUSY, BIST_BUSY, BIST_DONE, BIST_FAIL and BUFFERS_READY
  localparam logic [31:0] STATUS_MASK = 32'h7F;
  localparam logic [31:0] STATUS_IDLE = 32'h42;

  logic        clk = 1'b0;
  logic        lin_clk = 1'b0;
  logic [29:0] lin_data = '0;
  logic        lin_valid = 1'b0;
  logic        lin_frame = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b1;
  logic        jtag_trst_n = 1'b1;
  // test_mode stays high, so that a scan mode left active would shift the chains
  logic        test_mode = 1'b1;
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

  // A timed run starts the clocks late, once the netlist has settled from time zero, because edges
  // into logic that is still settling give setup violations that no tester would see.
  function automatic real real_plusarg(input string format, input real default_value);
    real value = default_value;
    void'($value$plusargs(format, value));
    return value;
  endfunction

  real clock_start = real_plusarg("clock_start_ns=%f", 0.0);
  real clk_period = real_plusarg("clk_period_ns=%f", 7.142);

  // clocks, mutually asynchronous
  initial begin
    #(clock_start + 0.9);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #(clock_start + 3.3);
    forever #(LIN_PERIOD / 2.0) lin_clk = ~lin_clk;
  end

  // outputs under check, low while the chip is idle
  bit checking = 1'b0;
  bit idle = 1'b1;
  string phase = "";
  int samples = 0;

  function automatic string outputs();
    return $sformatf("lout_clk %b lout_z %h lout_valid %b lout_frame %b spi_miso %b irq %b (jtag_tdo %b)",
                     lout_clk, lout_z, lout_valid, lout_frame, spi_miso, irq, jtag_tdo);
  endfunction

  task automatic check_outputs();
    samples++;
    if ($isunknown({lout_clk, lout_z, lout_valid, lout_frame, spi_miso, irq}))
      $fatal(1, "unknown output %s, at %0.3f ns: %s", phase, $realtime, outputs());
    if (idle && {lout_z, lout_valid, lout_frame, spi_miso, irq} !== '0)
      $fatal(1, "output not low %s, at %0.3f ns: %s", phase, $realtime, outputs());
  endtask

  always @(posedge clk or negedge clk or posedge lin_clk or negedge lin_clk)
    if (checking) check_outputs();

  always @(lout_z or lout_valid or lout_frame or spi_miso or irq)
    if (checking) check_outputs();

  // The forwarded clock must follow each edge of lin_clk within a link period. With the layout's
  // delays it lags by pads and tree, by more than a phase at the slow corner, so every edge is
  // followed on its own. An edge that lout_clk took in the same time step counts as followed.
  realtime forward_delay = 0.0;
  realtime lout_change = -1.0;

  always @(lout_clk) lout_change = $realtime;

  always @(lin_clk) begin
    fork
      automatic realtime edge_time = $realtime;
      automatic logic level = lin_clk;
      begin
        if (!(lout_clk === level && lout_change == edge_time)) begin
          fork
            do @(lout_clk); while (lout_clk !== level);
            #(LIN_PERIOD - 0.1);
          join_any
          disable fork;
        end
        if (checking && lout_clk !== level)
          $fatal(1, "lout_clk is %b, %0.3f ns after lin_clk went %b %s", lout_clk, $realtime - edge_time, level, phase);
        if (checking && $realtime - edge_time > forward_delay) forward_delay = $realtime - edge_time;
      end
    join_none
  end

  // spi master, mode 0, one register read a frame
  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [39:0] transmit;
    logic [39:0] receive;
    transmit = {1'b0, address, 32'd0};
    spi_cs_n = 1'b0;
    for (int i = 39; i >= 0; i--) begin
      spi_mosi = transmit[i];
      #(SPI_HALF_PERIOD);
      receive[i] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF_PERIOD);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_PERIOD);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_FRAME_GAP);
    data = receive[31:0];
  endtask

  // jtag_trst_n stays high and tck still, so the controller keeps its power-up state
  initial begin
    logic [31:0] chip_id;
    logic [31:0] status;

    $display("at start: %s", outputs());
    #0.1;
    rst_n = 1'b0;

    // the clear is asynchronous, and is given two link cycles before the check
    #(RESET_CLEAR);
    phase = "in reset";
    checking = 1'b1;
    #(RESET_LENGTH - RESET_CLEAR);
    checking = 1'b0;
    $display("in reset: %s, %0d samples", outputs(), samples);
    rst_n = 1'b1;

    // two synchronizer stages on the slower clock, and two cycles more
    repeat (SETTLE_CYCLES) @(posedge lin_clk);
    phase = "after reset";
    samples = 0;
    checking = 1'b1;
    repeat (WINDOW_CYCLES) @(posedge clk);
    $display("after reset: %s, %0d samples over %0d core cycles", outputs(), samples, WINDOW_CYCLES);
    $display("lout_clk follows lin_clk within %0.3f ns", forward_delay);

    // neither SCAN_MODE nor BIST_START may act, so the registers answer and no test runs
    phase = "during register reads";
    idle = 1'b0;
    spi_read(CHIP_ID, chip_id);
    spi_read(STATUS, status);
    checking = 1'b0;
    $display("CHIP_ID %08h  STATUS %08h", chip_id, status);
    if (chip_id !== CHIP_ID_VALUE) $fatal(1, "CHIP_ID reads %08h, expected %08h", chip_id, CHIP_ID_VALUE);
    if ((status & STATUS_MASK) !== STATUS_IDLE)
      $fatal(1, "STATUS reads %08h, expected %08h under mask %08h", status, STATUS_IDLE, STATUS_MASK);
    $display("GATE POWERUP PASS");
    $finish;
  end

endmodule

// bond pads have no simulation model
module bondpad_70x70 (inout wire pad);
endmodule
