`timescale 1ns / 1ps

module tb_gate_bist;

  localparam real LIN_PERIOD = 10.0;
  localparam real SPI_HALF_PERIOD = 50.0;
  localparam real SPI_FRAME_GAP = 100.0;
  localparam real RESET_LENGTH = 200.0;
  localparam real WATCHDOG = 200_000.0;
  localparam int MAX_VECTORS = 8192;
  localparam int REPORTED = 10;

  localparam int MEMORIES = 11;
  localparam int RESULT_BITS = 100;
  localparam real TEST_CYCLES_MIN = 2560.0;
  localparam real TEST_CYCLES_MAX = 2620.0;

  // tap states as the converter codes them
  localparam logic [3:0] RESET = 4'd0;
  localparam logic [3:0] DRSHIFT = 4'd4;
  localparam logic [3:0] DRUPDATE = 4'd8;
  localparam logic [3:0] IRSHIFT = 4'd11;
  localparam logic [3:0] IRUPDATE = 4'd15;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b0011;
  localparam logic [3:0] IR_BIST_READ = 4'b0100;
`ifdef CRU_DUAL
  localparam logic [31:0] IDCODE_VALUE = 32'h10C5_B001;
`else
  localparam logic [31:0] IDCODE_VALUE = 32'h10C5_A001;
`endif

  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] IRQ_STATUS = 7'h03;
  localparam logic [6:0] IRQ_ENABLE = 7'h04;
  localparam logic [6:0] BIST_RESULT = 7'h15;
  localparam logic [31:0] BIST_BUSY = 32'h08;
  localparam logic [31:0] BIST_DONE = 32'h10;
  localparam logic [31:0] BIST_FAIL = 32'h20;
  localparam logic [31:0] IRQ_BIST_DONE = 32'h200;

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
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b1;
  logic        test_mode = 1'b0;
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

  // the converter checks the file's FREQUENCY against the same TCK period
  real tck_period;
  string vector_file;
  logic [47:0] vectors [MAX_VECTORS];

  initial begin
    if (!$value$plusargs("tck_period_ns=%f", tck_period)) $fatal(1, "no +tck_period_ns given");
    if (!$value$plusargs("svf_vectors=%s", vector_file)) $fatal(1, "no +svf_vectors given");
    $readmemh(vector_file, vectors);
    #(clock_start + 27.9);
    forever #(tck_period / 2.0) jtag_tck = ~jtag_tck;
  end

  initial begin
    #(WATCHDOG);
    $fatal(1, "watchdog expired at %0.1f ns", $realtime);
  end

  // SVF replay: tms, tdi and trst_n change on the falling edge of tck, tdo is taken on the rising edge
  realtime start;
  int compared = 0;
  int mismatches = 0;
  logic [31:0] idcode = 'x;
  logic [RESULT_BITS-1:0] result = 'x;
  bit idcode_read = 1'b0;
  bit result_read = 1'b0;
  bit test_loaded = 1'b0;
  bit replay_done = 1'b0;

  task automatic replay();
    logic [47:0] vector;
    logic [15:0] line;
    logic [15:0] bit_index;
    logic [3:0] state;
    logic [3:0] instruction_in = 'x;
    logic [3:0] instruction = 'x;
    logic [127:0] data_out = 'x;
    logic tdo;
    int index;
    for (index = 0; index < MAX_VECTORS; index++) begin
      vector = vectors[index];
      if ($isunknown(vector)) $fatal(1, "vector %0d of %s is unknown, the file has no end", index, vector_file);
      if (vector[8]) break;
      {line, bit_index, state} = vector[47:12];

      @(negedge jtag_tck);
      jtag_trst_n = vector[0];
      jtag_tms = vector[1];
      jtag_tdi = vector[2];

      // the instruction acts on this falling edge
      if (state == RESET || !vector[0]) instruction = IR_IDCODE;
      if (state == IRUPDATE) begin
        instruction = instruction_in;
        if (instruction == IR_BIST_START) begin
          start = $realtime;
          test_loaded = 1'b1;
        end
      end

      @(posedge jtag_tck);
      tdo = jtag_tdo;
      if (vector[4]) begin
        compared++;
        if (tdo !== vector[3]) begin
          mismatches++;
          if (mismatches <= REPORTED)
            $display("svf line %0d, bit %0d: TDO %b, expected %b", line, bit_index, tdo, vector[3]);
        end
      end
      if (state == IRSHIFT && bit_index < 4) instruction_in[bit_index] = vector[2];
      if (state == DRSHIFT && bit_index < 128) data_out[bit_index] = tdo;
      if (state == DRUPDATE && instruction == IR_IDCODE) begin
        idcode = data_out[31:0];
        idcode_read = 1'b1;
      end
      if (state == DRUPDATE && instruction == IR_BIST_READ) begin
        result = data_out[RESULT_BITS-1:0];
        result_read = 1'b1;
      end
    end
    if (index == MAX_VECTORS) $fatal(1, "%s has no end within %0d vectors", vector_file, MAX_VECTORS);
    replay_done = 1'b1;
  endtask

  // spi master, mode 0, one register per frame
  task automatic spi_frame(input bit write, input logic [6:0] address, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic [39:0] transmit;
    logic [39:0] receive;
    transmit = {write, address, data_in};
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
    data_out = receive[31:0];
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_frame(1'b1, address, data, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame(1'b0, address, '0, data);
  endtask

  // first rise of irq after the test starts
  realtime irq_rise = 0;
  bit irq_armed = 1'b0;

  always @(posedge irq) if (irq_armed && irq_rise == 0) irq_rise = $realtime;

  // activity for the test-mode power, from Update-IR of BIST_START to the interrupt
  string vcd_file;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      wait (test_loaded);
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
      wait (irq_rise != 0);
      #100;
      $dumpoff;
    end
  end

  function automatic string memory_name(input int m);
    if (m < 8) return $sformatf("grid bank %0d", m);
    if (m < 10) return $sformatf("profile buffer %0d", m - 8);
    return "input buffer";
  endfunction

  string problems[$];

  initial begin
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] bist_result;
    real cycles;

    // both resets start high so that their assertion is an edge, and the board holds TRST at power-up
    #0.1;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #500;

    spi_write(IRQ_STATUS, 32'h3FF);
    spi_write(IRQ_ENABLE, IRQ_BIST_DONE);
    if (irq !== 1'b0) $fatal(1, "irq is %b before the memory test, expected 0", irq);

    // the SVF file, with a register read while the test runs
    irq_armed = 1'b1;
    fork
      replay();
      begin
        wait (test_loaded || replay_done);
        if (test_loaded) begin
          $display("BIST_START loaded at %0.1f ns", start);
          spi_read(STATUS, status);
          $display("STATUS %08h during the test", status);
          if ((status & (BIST_BUSY | BIST_DONE)) !== BIST_BUSY)
            problems.push_back($sformatf("STATUS reads %08h during the test, expected BIST_BUSY set and BIST_DONE clear",
                                         status));
        end
      end
    join
    $display("SVF %s: %0d TDO bits compared, %0d mismatches", vector_file, compared, mismatches);
    if (mismatches != 0) problems.push_back($sformatf("%0d TDO bits differ from the SVF file", mismatches));
    if (compared == 0) problems.push_back("the SVF file compares no TDO bit");

    if (!idcode_read) problems.push_back("the SVF file reads no IDCODE");
    else begin
      $display("IDCODE %08h", idcode);
      if (idcode !== IDCODE_VALUE)
        problems.push_back($sformatf("IDCODE shifted out %08h, expected %08h", idcode, IDCODE_VALUE));
    end

    if (!test_loaded) problems.push_back("the SVF file loads no BIST_START");
    else if (irq_rise == 0) begin
      problems.push_back("no BIST_DONE interrupt during the SVF file");
    end else begin
      cycles = (irq_rise - start) / clk_period;
      $display("BIST_DONE interrupt %0.1f core cycles after Update-IR", cycles);
      $display("POWER WINDOW %0.3f %0.3f ns", start, irq_rise);
      if (cycles < TEST_CYCLES_MIN || cycles > TEST_CYCLES_MAX)
        problems.push_back($sformatf("BIST_DONE interrupt %0.1f core cycles after Update-IR, expected %0.0f to %0.0f",
                                     cycles, TEST_CYCLES_MIN, TEST_CYCLES_MAX));
    end

    // result map from the BIST_READ scan
    if (!result_read) problems.push_back("the SVF file reads no BIST_READ result");
    $display("BIST_READ %025h", result);
    $display("BIST_READ result map");
    $display("  done  %b", result[0]);
    $display("   m  fail  first failing address  memory");
    for (int m = 0; m < MEMORIES; m++)
      $display("  %2d  %b     %02h                     %s", m, result[1 + 9 * m], result[2 + 9 * m +: 8], memory_name(m));
    if (result[0] !== 1'b1) problems.push_back($sformatf("BIST_READ done bit is %b", result[0]));
    for (int m = 0; m < MEMORIES; m++) begin
      if (result[1 + 9 * m] !== 1'b0)
        problems.push_back($sformatf("%s fails (flag %b, first failing address %02h)", memory_name(m),
                                     result[1 + 9 * m], result[2 + 9 * m +: 8]));
      else if ($isunknown(result[2 + 9 * m +: 8]))
        problems.push_back($sformatf("%s has an unknown first failing address", memory_name(m)));
    end

    // the same result in the registers
    spi_read(STATUS, status);
    spi_read(IRQ_STATUS, irq_status);
    spi_read(BIST_RESULT, bist_result);
    $display("STATUS %08h  IRQ_STATUS %08h  BIST_RESULT %08h  irq %b", status, irq_status, bist_result, irq);
    if ((status & (BIST_BUSY | BIST_DONE | BIST_FAIL)) !== BIST_DONE)
      problems.push_back($sformatf("STATUS reads %08h, expected BIST_DONE set and BIST_BUSY and BIST_FAIL clear",
                                   status));
    if ((irq_status & IRQ_BIST_DONE) !== IRQ_BIST_DONE)
      problems.push_back($sformatf("IRQ_STATUS reads %08h, expected BIST_DONE set", irq_status));
    if (bist_result !== 32'h0001_0000)
      problems.push_back($sformatf("BIST_RESULT reads %08h, expected 00010000", bist_result));
    if (irq !== 1'b1) problems.push_back($sformatf("irq is %b after the memory test, expected 1", irq));

    if (problems.size() != 0) begin
      foreach (problems[i]) $display("problem: %s", problems[i]);
      $fatal(1, "%s", problems[0]);
    end
    $display("GATE BIST PASS");
    $finish;
  end

endmodule

// bond pads have no simulation model
module bondpad_70x70 (inout wire pad);
endmodule
