`timescale 1ns/1ps

module tb_cru_chip;

  // register map
  localparam logic [6:0] CHIP_ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] IRQ_STATUS = 7'h03;
  localparam logic [6:0] IRQ_ENABLE = 7'h04;
  localparam logic [6:0] X_ORIGIN = 7'h05;
  localparam logic [6:0] X_SCALE = 7'h06;
  localparam logic [6:0] BIN_SHIFT = 7'h07;
  localparam logic [6:0] GRID_ADDR = 7'h08;
  localparam logic [6:0] GRID_DATA = 7'h09;
  localparam logic [6:0] PROFILE_CYCLES = 7'h0A;
  localparam logic [6:0] PROFILE_CYCLES_MAX = 7'h0B;
  localparam logic [6:0] FIFO_PEAK = 7'h0C;
  localparam logic [6:0] PROFILE_COUNT = 7'h0D;
  localparam logic [6:0] OVERFLOW_COUNT = 7'h0E;
  localparam logic [6:0] EXTRA_BEATS = 7'h0F;
  localparam logic [6:0] RANGE_DROPS = 7'h10;
  localparam logic [6:0] LATE_DROPS = 7'h11;
  localparam logic [6:0] SHORT_COUNT = 7'h12;
  localparam logic [6:0] DAMAGED_COUNT = 7'h13;
  localparam logic [6:0] CONFLICT_CYCLES = 7'h14;
  localparam logic [6:0] BIST_RESULT = 7'h15;

  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] PIPE_RESET = 32'h2;
  localparam logic [31:0] GRID_CLEAR = 32'h4;

  localparam logic [31:0] STATUS_RUN = 32'h01;
  localparam logic [31:0] GRID_LOST = 32'h02;
  localparam logic [31:0] CLEAR_BUSY = 32'h04;
  localparam logic [31:0] BIST_BUSY = 32'h08;
  localparam logic [31:0] BIST_DONE = 32'h10;
  localparam logic [31:0] BIST_FAIL = 32'h20;
  localparam logic [31:0] BUFFERS_READY = 32'h40;

  localparam logic [31:0] IRQ_PROFILE_DONE = 32'h001;
  localparam logic [31:0] IRQ_FIFO_OVERFLOW = 32'h002;
  localparam logic [31:0] IRQ_EXTRA_BEAT = 32'h004;
  localparam logic [31:0] IRQ_SHORT_PROFILE = 32'h008;
  localparam logic [31:0] IRQ_DAMAGED_PROFILE = 32'h010;
  localparam logic [31:0] IRQ_GRID_REFUSED = 32'h020;
  localparam logic [31:0] IRQ_START_REFUSED = 32'h040;
  localparam logic [31:0] IRQ_RANGE_DROP = 32'h080;
  localparam logic [31:0] IRQ_LATE_DROP = 32'h100;
  localparam logic [31:0] IRQ_BIST_DONE = 32'h200;

  localparam logic [31:0] CHIP_ID_VALUE = 32'h4352_5531;

  // The part under test, which the bench cannot read from the chip: the define CRU_DUAL that builds
  // cru_chip_dual selects two lanes, its IDCODE part number 0C5B and its own case folder. Without it
  // the part is release 1.0's cru_chip with one lane and part number 0C5A.
`ifdef CRU_DUAL
  localparam int LANES = 2;
  localparam logic [31:0] IDCODE_VALUE = 32'h10C5_B001;
  localparam string CASE_FOLDER = "tests/cases_dual";
`else
  localparam int LANES = 1;
  localparam logic [31:0] IDCODE_VALUE = 32'h10C5_A001;
  localparam string CASE_FOLDER = "tests/cases";
`endif

  // the specification's cycle budget of a profile, 3,000 / LANES
  localparam int CYCLE_BUDGET = 3000 / LANES;

  // instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b0011;
  localparam logic [3:0] IR_BIST_READ = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int BINS = 1024;
  localparam int NODES = 2048;
  localparam int MEMORIES = 11;
  localparam logic [14:0] NO_PEAK = 15'h7FFF;
  localparam logic [29:0] EMPTY_BEAT = {NO_PEAK, NO_PEAK};

  localparam realtime LIN_HALF_PERIOD = 5.0;
  localparam realtime LINK_DRIVE_DELAY = 2.0;
  localparam realtime TCK_HALF_PERIOD = 50.0;
  localparam realtime SPI_HALF_PERIOD = 50.0;
  localparam realtime SPI_FRAME_GAP = 100.0;
  localparam realtime WATCHDOG = 60_000_000.0;

  // pins
  logic        clk_drive = 1'b0;
  logic        lin_clk_drive = 1'b0;
  logic [29:0] lin_data_drive = '0;
  logic        lin_valid_drive = 1'b0;
  logic        lin_frame_drive = 1'b0;
  logic        rst_n_drive = 1'b1;
  logic        spi_sclk_drive = 1'b0;
  logic        spi_cs_n_drive = 1'b1;
  logic        spi_mosi_drive = 1'b0;
  logic        jtag_tck_drive = 1'b0;
  logic        jtag_tms_drive = 1'b1;
  logic        jtag_tdi_drive = 1'b0;
  logic        jtag_trst_n_drive = 1'b1;
  logic        test_mode_drive = 1'b0;

  wire        clk = clk_drive;
  wire        lin_clk = lin_clk_drive;
  wire [29:0] lin_data = lin_data_drive;
  wire        lin_valid = lin_valid_drive;
  wire        lin_frame = lin_frame_drive;
  wire        rst_n = rst_n_drive;
  wire        spi_sclk = spi_sclk_drive;
  wire        spi_cs_n = spi_cs_n_drive;
  wire        spi_mosi = spi_mosi_drive;
  wire        jtag_tck = jtag_tck_drive;
  wire        jtag_tms = jtag_tms_drive;
  wire        jtag_tdi = jtag_tdi_drive;
  wire        jtag_trst_n = jtag_trst_n_drive;
  wire        test_mode = test_mode_drive;
  wire        lout_clk;
  wire [15:0] lout_z;
  wire        lout_valid;
  wire        lout_frame;
  wire        spi_miso;
  wire        jtag_tdo;
  wire        irq;

`ifdef CRU_DUAL
  cru_chip_dual dut (
`else
  cru_chip dut (
`endif
    .lin_clk     (lin_clk),
    .lin_data    (lin_data),
    .lin_valid   (lin_valid),
    .lin_frame   (lin_frame),
    .lout_clk    (lout_clk),
    .lout_z      (lout_z),
    .lout_valid  (lout_valid),
    .lout_frame  (lout_frame),
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (test_mode),
    .irq         (irq)
  );

  // verdict
  string test_name = "";
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("%s: %s (at %0.1f ns)", test_name, reason, $realtime);
      $display("BENCH FAIL");
      $finish;
    end
    forever #1000;
  endtask

  task automatic note(input string text);
    if (!failed) $display("%s: %s", test_name, text);
  endtask

  task automatic pass();
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    #(WATCHDOG);
    fail("watchdog expired");
  end

  // clocks
  realtime clk_period = 7.142;
  bit tck_enable = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #0.9;
    forever begin
      clk_drive = 1'b1;
      #(clk_period / 2.0);
      clk_drive = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #3.3;
    forever #(LIN_HALF_PERIOD) lin_clk_drive = ~lin_clk_drive;
  end

  initial begin
    #27.9;
    forever begin
      #(TCK_HALF_PERIOD);
      jtag_tck_drive = tck_enable ? ~jtag_tck_drive : 1'b0;
    end
  end

  string register_names [32];

  initial begin
    foreach (register_names[i]) register_names[i] = $sformatf("register %02h", i);
    register_names[CHIP_ID] = "CHIP_ID";
    register_names[CTRL] = "CTRL";
    register_names[STATUS] = "STATUS";
    register_names[IRQ_STATUS] = "IRQ_STATUS";
    register_names[IRQ_ENABLE] = "IRQ_ENABLE";
    register_names[X_ORIGIN] = "X_ORIGIN";
    register_names[X_SCALE] = "X_SCALE";
    register_names[BIN_SHIFT] = "BIN_SHIFT";
    register_names[GRID_ADDR] = "GRID_ADDR";
    register_names[GRID_DATA] = "GRID_DATA";
    register_names[PROFILE_CYCLES] = "PROFILE_CYCLES";
    register_names[PROFILE_CYCLES_MAX] = "PROFILE_CYCLES_MAX";
    register_names[FIFO_PEAK] = "FIFO_PEAK";
    register_names[PROFILE_COUNT] = "PROFILE_COUNT";
    register_names[OVERFLOW_COUNT] = "OVERFLOW_COUNT";
    register_names[EXTRA_BEATS] = "EXTRA_BEATS";
    register_names[RANGE_DROPS] = "RANGE_DROPS";
    register_names[LATE_DROPS] = "LATE_DROPS";
    register_names[SHORT_COUNT] = "SHORT_COUNT";
    register_names[DAMAGED_COUNT] = "DAMAGED_COUNT";
    register_names[CONFLICT_CYCLES] = "CONFLICT_CYCLES";
    register_names[BIST_RESULT] = "BIST_RESULT";
  end

  function automatic string register_name(input logic [6:0] address);
    return address < 32 ? register_names[address[4:0]] : $sformatf("register %02h", address);
  endfunction

  // spi master, mode 0
  logic spi_transmit[$];
  logic spi_receive[$];

  function automatic void spi_push(input logic [63:0] value, input int width);
    for (int i = width - 1; i >= 0; i--) spi_transmit.push_back(value[i]);
  endfunction

  // one process drives every frame, callers leave a request and wait
  typedef enum int {SPI_RAW, SPI_READ, SPI_WRITE, SPI_CHECK} spi_kind_t;
  int spi_requests = 0;
  int spi_done = 0;
  spi_kind_t spi_kind;
  logic [6:0] spi_address;
  logic [31:0] spi_data;
  logic [31:0] spi_expected;
  logic [31:0] spi_mask;
  string spi_what;

  initial begin
    forever begin
      wait (spi_requests != spi_done);
      if (spi_kind != SPI_RAW) begin
        spi_transmit.delete();
        spi_push({spi_kind == SPI_WRITE, spi_address}, 8);
        spi_push(spi_data, 32);
      end
      spi_receive.delete();
      spi_cs_n_drive = 1'b0;
      foreach (spi_transmit[i]) begin
        spi_mosi_drive = spi_transmit[i];
        #(SPI_HALF_PERIOD);
        spi_receive.push_back(spi_miso);
        spi_sclk_drive = 1'b1;
        #(SPI_HALF_PERIOD);
        spi_sclk_drive = 1'b0;
      end
      #(SPI_HALF_PERIOD);
      spi_cs_n_drive = 1'b1;
      spi_mosi_drive = 1'b0;
      #(SPI_FRAME_GAP);
      if (spi_kind == SPI_READ || spi_kind == SPI_CHECK)
        for (int i = 0; i < 32; i++) spi_data[31 - i] = spi_receive[8 + i];
      if (spi_kind == SPI_CHECK && (spi_data & spi_mask) !== (spi_expected & spi_mask))
        fail($sformatf("%s: %s reads %08h, expected %08h (mask %08h)", spi_what, register_name(spi_address),
                       spi_data, spi_expected, spi_mask));
      spi_done++;
    end
  end

  task automatic spi_transfer();
    spi_kind = SPI_RAW;
    spi_requests++;
    wait (spi_requests == spi_done);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    spi_kind = SPI_WRITE;
    spi_address = address;
    spi_data = data;
    spi_requests++;
    wait (spi_requests == spi_done);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_kind = SPI_READ;
    spi_address = address;
    spi_data = 0;
    spi_requests++;
    wait (spi_requests == spi_done);
    data = spi_data;
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    spi_kind = SPI_CHECK;
    spi_address = address;
    spi_data = 0;
    spi_expected = expected;
    spi_mask = mask;
    spi_what = what;
    spi_requests++;
    wait (spi_requests == spi_done);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int reads,
                             input string what);
    logic [31:0] value;
    for (int i = 0; i < reads; i++) begin
      spi_read(STATUS, value);
      if ((value & mask) === (expected & mask)) return;
    end
    fail($sformatf("%s: STATUS reads %08h after %0d reads, waiting for %08h under mask %08h", what,
                   value, reads, expected, mask));
  endtask

  task automatic irq_settle();
    repeat (8) @(posedge clk_drive);
  endtask

  task automatic expect_irq_pin(input logic level, input string what);
    irq_settle();
    if (irq !== level) fail($sformatf("%s: irq pin is %b, expected %b", what, irq, level));
  endtask

  // grid as the bench wrote it
  logic [19:0] grid_x [NODES];
  logic [19:0] grid_z [NODES];
  bit          grid_v [NODES];

  function automatic logic [47:0] node_word(input int node);
    return {7'b0, grid_v[node], grid_z[node], grid_x[node]};
  endfunction

  task automatic grid_data_frame(input logic [47:0] words[$]);
    spi_transmit.delete();
    spi_push({1'b1, GRID_DATA}, 8);
    foreach (words[i]) spi_push(words[i], 48);
    spi_transfer();
  endtask

  // one frame for each run of consecutive indices
  task automatic load_grid(input int index[$], input logic [47:0] word[$]);
    logic [47:0] run_words[$];
    int first;
    int i;
    i = 0;
    while (i < index.size()) begin
      run_words.delete();
      first = index[i];
      do begin
        run_words.push_back(word[i]);
        i++;
      end while (i < index.size() && index[i] == index[i - 1] + 1);
      spi_write(GRID_ADDR, first);
      grid_data_frame(run_words);
    end
  endtask

  task automatic load_nodes(input int nodes[$]);
    logic [47:0] words[$];
    foreach (nodes[i]) words.push_back(node_word(nodes[i]));
    load_grid(nodes, words);
  endtask

  task automatic grid_clear();
    spi_write(CTRL, GRID_CLEAR);
    wait_status(CLEAR_BUSY, 0, 10, "grid clear");
    expect_register(STATUS, 0, GRID_LOST, "grid clear done");
    foreach (grid_v[n]) grid_v[n] = 1'b0;
  endtask

  // grid contents for the hand-written profiles: X follows the column exactly, Z varies per node
  function automatic void grid_pattern(input int node);
    int cx;
    int cy;
    cx = node % 64;
    cy = node / 64;
    grid_x[node] = 20'(32 * cx);
    grid_z[node] = 20'(16384 * cy + 97 * cx + 8 * ((cx * cy) % 13));
    grid_v[node] = 1'b1;
  endfunction

  function automatic void small_grid(output int nodes[$]);
    nodes.delete();
    foreach (grid_v[n]) grid_v[n] = 1'b0;
    for (int cy = 4; cy <= 5; cy++)
      for (int cx = 0; cx <= 9; cx++) begin
        grid_pattern(64 * cy + cx);
        nodes.push_back(64 * cy + cx);
      end
  endfunction

  // registers for the hand-written profiles
  localparam logic [19:0] HAND_X_ORIGIN = 20'd16;
  localparam logic [15:0] HAND_X_SCALE = 16'h0100;
  localparam logic [4:0] HAND_BIN_SHIFT = 5'd9;

  // reference model for the hand-written profiles
  localparam int SLOTS = 8;
  logic [29:0] profile_beat [SLOTS][BINS];
  logic [15:0] profile_bin [SLOTS][BINS];
  int profile_range_drops [SLOTS];
  int profile_late_drops [SLOTS];
  int profile_conflicts [SLOTS];
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  function automatic longint bilinear(input longint q00, input longint q10, input longint q01,
                                      input longint q11, input longint fx, input longint fy);
    longint a;
    longint b;
    longint q;
    a = q00 + (((q10 - q00) * fx) >>> 5);
    b = q01 + (((q11 - q01) * fx) >>> 5);
    q = a + (((b - a) * fy) >>> 10);
    if (q < 0) q = 0;
    if (q > 64'hF_FFFF) q = 64'hF_FFFF;
    return q;
  endfunction

  function automatic int row_cell(input int row);
    return (row >> 10) > 30 ? 30 : row >> 10;
  endfunction

  // Second cycles that the gather spends on a beat: with one lane every beat has one, with two lanes
  // only a beat whose lanes both have a peak and need different rows of one grid bank, which is when
  // their row cells differ by at least 3 and by an amount that is not 2 modulo 4.
  function automatic int second_cycle(input logic [29:0] beat);
    int row [2];
    int difference;
    if (LANES == 1) return 1;
    row[0] = int'(beat[14:0]);
    row[1] = int'(beat[29:15]);
    if (row[0] == NO_PEAK || row[1] == NO_PEAK) return 0;
    difference = row_cell(row[1]) - row_cell(row[0]);
    if (difference < 0) difference = -difference;
    return int'(difference >= 3 && difference % 4 != 2);
  endfunction

  function automatic void model_point(input int column, input int row, output bit valid,
                                      output longint x, output longint z);
    int cx;
    int cy;
    int node;
    cx = (column >> 5) > 62 ? 62 : column >> 5;
    cy = row_cell(row);
    node = 64 * cy + cx;
    valid = grid_v[node] && grid_v[node + 1] && grid_v[node + 64] && grid_v[node + 65];
    x = bilinear(grid_x[node], grid_x[node + 1], grid_x[node + 64], grid_x[node + 65],
                 column - 32 * cx, row - 1024 * cy);
    z = bilinear(grid_z[node], grid_z[node + 1], grid_z[node + 64], grid_z[node + 65],
                 column - 32 * cx, row - 1024 * cy);
  endfunction

  function automatic void model_profile(input int slot);
    int window;
    int row [2];
    bit valid;
    longint x;
    longint z;
    longint bin;
    logic [15:0] code;
    window = 0;
    profile_range_drops[slot] = 0;
    profile_late_drops[slot] = 0;
    profile_conflicts[slot] = 0;
    for (int b = 0; b < BINS; b++) profile_bin[slot][b] = 16'hFFFF;
    for (int k = 0; k < BINS; k++) begin
      row[0] = int'(profile_beat[slot][k][14:0]);
      row[1] = int'(profile_beat[slot][k][29:15]);
      profile_conflicts[slot] += second_cycle(profile_beat[slot][k]);
      for (int lane = 0; lane < 2; lane++) begin
        if (row[lane] == NO_PEAK) continue;
        model_point(2 * k + lane, row[lane], valid, x, z);
        if (!valid) continue;
        if (x < longint'(HAND_X_ORIGIN)) begin
          profile_range_drops[slot]++;
          continue;
        end
        bin = ((x - longint'(HAND_X_ORIGIN)) * longint'(HAND_X_SCALE)) >> HAND_BIN_SHIFT;
        if (bin > BINS - 1) begin
          profile_range_drops[slot]++;
          continue;
        end
        code = (z >> 4) > 64'hFFFE ? 16'hFFFE : 16'(z >> 4);
        if (bin < 4 * window) begin
          profile_late_drops[slot]++;
          continue;
        end
        if (bin > 4 * window + 19) window = int'(bin >> 2) - 4;
        if (code < profile_bin[slot][bin]) profile_bin[slot][bin] = code;
      end
    end
  endfunction

  // Narrow profiles keep every peak in row cell 4, wide ones use the whole grid. With two lanes a
  // narrow profile's odd beats from FAR_BEATS on, whose columns lie past the small grid, take lane 1
  // with a peak to row cell 8: the gather spends a second cycle on each, as one lane does on every
  // beat, so that resets and tests land between the two cycles of a beat with either lane count.
  localparam int FAR_BEATS = 160;

  function automatic void fill_profile(input int slot, input int variant, input bit wide);
    int row;
    random_state = 32'(variant) * 32'd2654435761 + 32'd1;
    for (int k = 0; k < BINS; k++)
      for (int lane = 0; lane < 2; lane++) begin
        if (k >= 8 && k < 16) row = 4096 + 40 * variant + 2 * k + lane;
        else if (next_random() % 6 == 0) row = NO_PEAK;
        else if (wide) row = int'(next_random() % 32767);
        else row = 4096 + int'(next_random() % 1024);
        profile_beat[slot][k][15 * lane +: 15] = 15'(row);
      end
    if (LANES == 2 && !wide)
      for (int k = FAR_BEATS + 1; k < BINS; k += 2)
        if (profile_beat[slot][k][14:0] != NO_PEAK && profile_beat[slot][k][29:15] != NO_PEAK)
          profile_beat[slot][k][29:15] = profile_beat[slot][k][14:0] + 15'd4096;
  endfunction

  // the model runs in one process, variant -1 only recomputes the bins
  int model_requests = 0;
  int model_done = 0;
  int model_slot;
  int model_variant;
  bit model_wide;

  initial begin
    forever begin
      wait (model_requests != model_done);
      if (model_variant >= 0) fill_profile(model_slot, model_variant, model_wide);
      model_profile(model_slot);
      model_done++;
    end
  end

  task automatic make_profile(input int slot, input int variant, input bit wide);
    model_slot = slot;
    model_variant = variant;
    model_wide = wide;
    model_requests++;
    wait (model_requests == model_done);
  endtask

  task automatic remodel_profile(input int slot);
    make_profile(slot, -1, 1'b0);
  endtask

  // link sender
  localparam int PACE_WINDOW = 10;
  localparam int PACE_BEATS = LANES == 1 ? 7 : PACE_WINDOW;
  logic [31:0] send_queue[$];
  int unsigned sent_beats = 0;
  bit pace_link = 1'b1;

  // While pace_link is set, a beat waits until it would be at most the PACE_BEATS-th valid beat in
  // ten lin_clk cycles. With one lane that is the seventh, the rate one lane drains. With two lanes no
  // beat waits and lin_valid is high throughout a profile, which two lanes drain while few of its
  // beats take a second cycle. Case files are driven line by line, as written.
  initial begin
    logic [31:0] beat;
    bit recent_valid[$];
    int recent_beats;
    forever begin
      @(posedge lin_clk_drive);
      #(LINK_DRIVE_DELAY);
      recent_beats = 0;
      foreach (recent_valid[i]) recent_beats += recent_valid[i];
      if (send_queue.size() != 0 && (!pace_link || recent_beats < PACE_BEATS)) begin
        beat = send_queue.pop_front();
        lin_valid_drive = beat[31];
        lin_frame_drive = beat[30];
        lin_data_drive = beat[29:0];
        if (beat[31]) sent_beats++;
      end else begin
        lin_valid_drive = 1'b0;
        lin_frame_drive = 1'b0;
      end
      recent_valid.push_back(lin_valid_drive);
      if (recent_valid.size() > PACE_WINDOW - 1) void'(recent_valid.pop_front());
    end
  end

  task automatic send_profile(input int slot, input int first, input int count, input bit frame);
    for (int k = first; k < first + count; k++)
      send_queue.push_back({1'b1, frame && k == first, profile_beat[slot][k]});
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0) @(posedge lin_clk_drive);
    repeat (2) @(posedge lin_clk_drive);
  endtask

  // returns on the lin_clk edge that samples the count-th valid beat driven from now on
  task automatic wait_beats(input int unsigned count);
    int unsigned target;
    target = sent_beats + count;
    while (sent_beats < target) @(posedge lin_clk_drive);
  endtask

  // link receiver, bins taken on the rising edge of lout_clk; RX_SYNC skips bins up to the next
  // lout_frame and checks from there
  typedef enum int {RX_IGNORE, RX_NONE, RX_CHECK, RX_SYNC} receive_mode_t;
  receive_mode_t receive_mode = RX_IGNORE;
  logic [16:0] expect_queue[$];
  logic [16:0] optional_queue[$];
  bit receive_extra = 1'b0;
  bit optional_taken = 1'b0;
  int received_bins = 0;
  int received_profiles = 0;
  int receive_position = 0;
  int link_bins = 0;
  realtime last_bin_time = 0;

  clocking link_cb @(posedge lout_clk);
    input lout_valid, lout_frame, lout_z;
  endclocking

  task automatic receive_restart(input receive_mode_t mode);
    expect_queue.delete();
    optional_queue.delete();
    receive_extra = 1'b0;
    optional_taken = 1'b0;
    receive_position = 0;
    receive_mode = mode;
    last_bin_time = $realtime;
  endtask

  task automatic expect_profile(input int slot);
    for (int b = 0; b < BINS; b++) expect_queue.push_back({b == 0, profile_bin[slot][b]});
  endtask

  task automatic expect_optional(input int slot);
    optional_queue.delete();
    for (int b = 0; b < BINS; b++) optional_queue.push_back({b == 0, profile_bin[slot][b]});
  endtask

  task automatic receive_bin();
    logic [16:0] seen;
    logic [16:0] expected;
    if (receive_mode == RX_IGNORE) return;
    if ($isunknown(link_cb.lout_valid)) fail("lout_valid is unknown");
    if (link_cb.lout_valid !== 1'b1) return;
    if (receive_mode == RX_SYNC) begin
      if (link_cb.lout_frame !== 1'b1) return;
      receive_mode = RX_CHECK;
    end
    seen = {link_cb.lout_frame, link_cb.lout_z};
    if (receive_mode == RX_NONE)
      fail($sformatf("unexpected bin (frame %b, code %04h) while no output is allowed", seen[16],
                     seen[15:0]));
    if (seen[16] !== (receive_position == 0))
      fail($sformatf("lout_frame is %b on bin %0d of profile %0d", seen[16], receive_position,
                     received_profiles - (receive_position == 0 ? 0 : 1)));
    if (receive_position == 0 && optional_queue.size() != 0) begin
      if (seen === optional_queue[0]) begin
        expect_queue = {optional_queue, expect_queue};
        optional_taken = 1'b1;
      end
      optional_queue.delete();
    end
    if (expect_queue.size() != 0) begin
      expected = expect_queue.pop_front();
      if (seen !== expected)
        fail($sformatf("bin %0d of received profile %0d: expected frame %b code %04h, seen frame %b code %04h",
                       receive_position, received_profiles - (receive_position == 0 ? 0 : 1),
                       expected[16], expected[15:0], seen[16], seen[15:0]));
    end else if (!receive_extra) begin
      fail($sformatf("bin %0d of received profile %0d (frame %b, code %04h) beyond the expected output",
                     receive_position, received_profiles - (receive_position == 0 ? 0 : 1), seen[16],
                     seen[15:0]));
    end
    if (receive_position == 0) received_profiles++;
    received_bins++;
    receive_position = (receive_position + 1) % BINS;
    last_bin_time = $realtime;
  endtask

  initial begin
    forever begin
      @(link_cb);
      if (link_cb.lout_valid === 1'b1) link_bins++;
      receive_bin();
    end
  end

  task automatic wait_bins(input int target, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (received_bins < target) begin
      if ($realtime - start > limit)
        fail($sformatf("%s: %0d of %0d bins received", what, received_bins, target));
      #1000;
    end
  endtask

  task automatic wait_expected(input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (expect_queue.size() != 0 || optional_queue.size() != 0) begin
      if ($realtime - start > limit)
        fail($sformatf("%s: %0d expected bins not received", what, expect_queue.size() + optional_queue.size()));
      #1000;
    end
  endtask

  // every bin on the link counts, whatever the receive mode
  task automatic wait_link_bins(input int target, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (link_bins < target) begin
      if ($realtime - start > limit)
        fail($sformatf("%s: %0d of %0d bins on the link", what, link_bins, target));
      #100;
    end
  endtask

  task automatic wait_quiet(input realtime quiet);
    do #1000; while ($realtime - last_bin_time < quiet);
  endtask

  // outputs must be known once the chip has been reset
  bit outputs_known = 1'b0;

  always @(posedge clk_drive) begin
    if (outputs_known && ($isunknown(irq) || $isunknown(spi_miso) || $isunknown(lout_valid)
                          || $isunknown(lout_frame) || $isunknown(lout_z) || $isunknown(lout_clk)))
      fail($sformatf("unknown output: irq %b spi_miso %b lout_valid %b lout_frame %b lout_z %h lout_clk %b",
                     irq, spi_miso, lout_valid, lout_frame, lout_z, lout_clk));
  end

  // TAP driver with a model of the controller state
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR,
    UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR, TAP_UNKNOWN
  } tap_state_t;
  tap_state_t tap_state = TAP_UNKNOWN;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      default: return TAP_UNKNOWN;
    endcase
  endfunction

  // one process runs every scan: tms and tdi change on the falling edge of tck, tdo is taken on the
  // rising edge, and rst_n can be pulsed for 150 ns after a chosen bit of a data register scan
  typedef enum int {JTAG_IR, JTAG_DR, JTAG_RESET} jtag_kind_t;
  int jtag_requests = 0;
  int jtag_done = 0;
  jtag_kind_t jtag_kind;
  int jtag_length;
  int jtag_pulse_at;
  logic [127:0] jtag_in;
  logic [127:0] jtag_out;
  logic [127:0] jtag_pause = '0;

  task automatic tap_clock(input bit tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck_drive);
    jtag_tms_drive = tms;
    jtag_tdi_drive = tdi;
    @(posedge jtag_tck_drive);
    tdo = jtag_tdo;
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tap_state != TAP_UNKNOWN && tdo !== 1'b0)
      fail($sformatf("jtag_tdo is %b in TAP state %s", tdo, tap_state.name()));
    tap_state = tap_next(tap_state, tms);
  endtask

  initial begin
    logic tdo;
    bit tms [4];
    forever begin
      wait (jtag_requests != jtag_done);
      jtag_out = '0;
      if (jtag_kind == JTAG_RESET) begin
        for (int i = 0; i < 5; i++) tap_clock(1'b1, 1'b0, tdo);
        tap_state = TEST_LOGIC_RESET;
      end else begin
        if (tap_state != RUN_TEST_IDLE) tap_clock(1'b0, 1'b0, tdo);
        if (tap_state != RUN_TEST_IDLE) fail($sformatf("TAP model in %s, not Run-Test/Idle", tap_state.name()));
        tms = jtag_kind == JTAG_IR ? '{1, 1, 0, 0} : '{1, 0, 0, 0};
        for (int i = 0; i < (jtag_kind == JTAG_IR ? 4 : 3); i++) tap_clock(tms[i], 1'b0, tdo);
        for (int i = 0; i < jtag_length; i++) begin
          tap_clock(i == jtag_length - 1 || jtag_pause[i], jtag_in[i], jtag_out[i]);
          if (jtag_kind == JTAG_DR && i == jtag_pulse_at) begin
            fork
              begin
                #10;
                rst_n_drive = 1'b0;
                #150;
                rst_n_drive = 1'b1;
              end
            join_none
          end

          // A pause after bit i drives tdi to the opposite of that bit through Exit1-DR, three
          // cycles of Pause-DR and Exit2-DR, so a register that shifts outside Shift-DR shows it.
          if (jtag_pause[i] && i != jtag_length - 1) begin
            repeat (3) tap_clock(1'b0, !jtag_in[i], tdo);
            tap_clock(1'b1, !jtag_in[i], tdo);
            tap_clock(1'b0, !jtag_in[i], tdo);
            if (tap_state != SHIFT_DR)
              fail($sformatf("TAP model in %s after a pause, not Shift-DR", tap_state.name()));
          end
        end
        tap_clock(1'b1, jtag_pause != 0 && !jtag_in[jtag_length - 1], tdo);
        tap_clock(1'b0, jtag_pause != 0 && !jtag_in[jtag_length - 1], tdo);
      end
      jtag_done++;
    end
  end

  // last Update-IR, on its falling tck edge, and last rise of irq
  realtime update_ir_time = 0;
  realtime irq_rise_time = 0;

  always @(negedge jtag_tck_drive) if (tap_state == UPDATE_IR) update_ir_time = $realtime;

  always @(posedge irq) irq_rise_time = $realtime;

  task automatic jtag_reset_by_tms();
    jtag_kind = JTAG_RESET;
    jtag_pause = '0;
    jtag_requests++;
    wait (jtag_requests == jtag_done);
  endtask

  task automatic jtag_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out,
                         input int pulse_at, input logic [127:0] pause = '0);
    jtag_kind = JTAG_DR;
    jtag_length = length;
    jtag_in = data_in;
    jtag_pulse_at = pulse_at;
    jtag_pause = pause;
    jtag_requests++;
    wait (jtag_requests == jtag_done);
    data_out = jtag_out;
  endtask

  task automatic load_instruction(input logic [3:0] code, input string what);
    jtag_kind = JTAG_IR;
    jtag_length = 4;
    jtag_in = 128'(code);
    jtag_pulse_at = -1;
    jtag_pause = '0;
    jtag_requests++;
    wait (jtag_requests == jtag_done);
    if (jtag_out[3:0] !== 4'b0001)
      fail($sformatf("%s: Capture-IR shifted out %b, expected 0001", what, jtag_out[3:0]));
  endtask

  task automatic expect_idcode(input int pulse_at, input string what);
    logic [127:0] data_out;
    jtag_dr(32, '0, data_out, pulse_at);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE shifted out %08h, expected %08h", what, data_out[31:0], IDCODE_VALUE));
  endtask

  task automatic expect_bypass(input int length, input int pulse_at, input string what,
                               input logic [127:0] pause = '0);
    logic [127:0] data_in;
    logic [127:0] data_out;
    for (int i = 0; i < length; i++) data_in[i] = 1'((i * 7 + i / 3) % 2);
    jtag_dr(length, data_in, data_out, pulse_at, pause);
    if (data_out[0] !== 1'b0) fail($sformatf("%s: bypass register did not capture 0", what));
    for (int i = 1; i < length; i++)
      if (data_out[i] !== data_in[i - 1])
        fail($sformatf("%s: bypass bit %0d is %b, expected %b (one-bit delay)", what, i, data_out[i],
                       data_in[i - 1]));
  endtask

  // jtag_trst_n pulse starting 20 ns after a rising tck edge, released well before the next one
  task automatic pulse_trst(input realtime length);
    @(posedge jtag_tck_drive);
    #20;
    jtag_trst_n_drive = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    #(length);
    jtag_trst_n_drive = 1'b1;
  endtask

  task automatic expect_bist_pass(input string what);
    logic [127:0] data_out;
    load_instruction(IR_BIST_READ, what);
    jtag_dr(100, '0, data_out, -1);
    if (data_out[0] !== 1'b1) fail($sformatf("%s: BIST_READ done bit is %b", what, data_out[0]));
    for (int m = 0; m < MEMORIES; m++) begin
      if (data_out[1 + 9 * m] !== 1'b0)
        fail($sformatf("%s: BIST_READ fail flag of memory %0d is %b (address %02h)", what, m,
                       data_out[1 + 9 * m], data_out[2 + 9 * m +: 8]));
      if ($isunknown(data_out[2 + 9 * m +: 8]))
        fail($sformatf("%s: BIST_READ address of memory %0d is unknown", what, m));
    end
    expect_register(BIST_RESULT, 32'h0001_0000, 32'hFFFF_FFFF, what);
  endtask

  // bench's tally of what the counters must hold since the last rst_n
  bit tally_known = 1'b1;
  int tally_profiles = 0;
  int tally_range = 0;
  int tally_late = 0;
  int tally_cycles_max = 0;
  int tally_last_cycles = 0;
  int tally_last_conflicts = 0;

  task automatic tally_reset();
    tally_known = 1'b1;
    tally_profiles = 0;
    tally_range = 0;
    tally_late = 0;
    tally_cycles_max = 0;
    tally_last_cycles = 0;
    tally_last_conflicts = 0;
  endtask

  task automatic tally_add(input int slot);
    tally_profiles++;
    tally_range += profile_range_drops[slot];
    tally_late += profile_late_drops[slot];
    tally_last_conflicts = profile_conflicts[slot];
    tally_last_cycles = BINS + profile_conflicts[slot];
    if (tally_last_cycles > tally_cycles_max) tally_cycles_max = tally_last_cycles;
  endtask

  task automatic expect_cycles(input logic [6:0] address, input int model, input string what);
    logic [31:0] value;
    spi_read(address, value);
    if ($isunknown(value) || value[31:16] != 0 || value < model || value > model + 24)
      fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, register_name(address), value,
                     model, model + 24));
  endtask

  task automatic check_tally(input string what);
    if (!tally_known) return;
    expect_register(PROFILE_COUNT, tally_profiles, 32'hFFFF_FFFF, what);
    expect_register(RANGE_DROPS, tally_range, 32'hFFFF_FFFF, what);
    expect_register(LATE_DROPS, tally_late, 32'hFFFF_FFFF, what);
    expect_register(OVERFLOW_COUNT, 0, 32'hFFFF_FFFF, what);
    expect_register(EXTRA_BEATS, 0, 32'hFFFF_FFFF, what);
    expect_register(SHORT_COUNT, 0, 32'hFFFF_FFFF, what);
    expect_register(DAMAGED_COUNT, 0, 32'hFFFF_FFFF, what);
    if (tally_profiles == 0) return;
    expect_register(CONFLICT_CYCLES, tally_last_conflicts, 32'hFFFF_FFFF, what);
    expect_cycles(PROFILE_CYCLES, tally_last_cycles, what);
    expect_cycles(PROFILE_CYCLES_MAX, tally_cycles_max, what);
  endtask

  // common sequences
  // both resets start high so that their assertion is an edge even for flops whose clock is still
  task automatic start_chip();
    #0.1;
    rst_n_drive = 1'b0;
    jtag_trst_n_drive = 1'b0;
    #200;
    rst_n_drive = 1'b1;
    jtag_trst_n_drive = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    tally_reset();
    #500;
    outputs_known = 1'b1;
    receive_restart(RX_NONE);
  endtask

  task automatic pulse_rst_n(input realtime length);
    rst_n_drive = 1'b0;
    #(length);
    rst_n_drive = 1'b1;
    tally_reset();
  endtask

  task automatic start_run(input string what);
    expect_register(STATUS, BUFFERS_READY, GRID_LOST | CLEAR_BUSY | BIST_BUSY | BUFFERS_READY, what);
    spi_write(CTRL, RUN);
    expect_register(STATUS, STATUS_RUN, STATUS_RUN, what);
  endtask

  task automatic write_hand_registers();
    spi_write(X_ORIGIN, HAND_X_ORIGIN);
    spi_write(X_SCALE, HAND_X_SCALE);
    spi_write(BIN_SHIFT, HAND_BIN_SHIFT);
  endtask

  // grid clear, small grid, registers and RUN
  task automatic configure_small(input string what);
    int nodes[$];
    spi_write(CTRL, 0);
    grid_clear();
    small_grid(nodes);
    load_nodes(nodes);
    write_hand_registers();
    start_run(what);
  endtask

  // the refusal leaves RUN at 0 and sets START_REFUSED
  task automatic expect_start_refused(input string what);
    spi_write(IRQ_STATUS, IRQ_START_REFUSED);
    spi_write(CTRL, RUN);
    expect_register(STATUS, 0, STATUS_RUN, what);
    expect_register(IRQ_STATUS, IRQ_START_REFUSED, IRQ_START_REFUSED, what);
    spi_write(IRQ_STATUS, IRQ_START_REFUSED);
  endtask

  // sends the profiles in slots back to back and checks every bin
  task automatic stream_and_check(input int slots[$], input string what);
    foreach (slots[i]) begin
      expect_profile(slots[i]);
      send_profile(slots[i], 0, BINS, 1'b1);
      if (tally_known) tally_add(slots[i]);
    end
    receive_mode = RX_CHECK;
    wait_sent();
    wait_expected(200_000.0, what);
    wait_quiet(5_000.0);
  endtask

  // case folders written by the reference model
  localparam int CASE_BEATS = 65536;
  localparam int CASE_BINS = 65536;
  localparam int CASE_PROFILES = 256;
  logic [16:0] case_info [16];
  logic [32:0] case_regs [4];
  logic [64:0] case_grid [NODES + 1];
  logic [32:0] case_beats [CASE_BEATS];
  logic [20:0] case_bins [CASE_BINS];
  logic [16:0] case_cycles [CASE_PROFILES];

  task automatic case_file(input string name, output string path);
    int handle;
    path = {CASE_FOLDER, "/", test_name, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic read_case(output int grid_lines, output int beat_lines, output int bin_lines,
                           output int cycle_lines);
    string path;
    int info_lines;
    int regs_lines;
    foreach (case_info[i]) case_info[i] = 17'h1_0000;
    foreach (case_regs[i]) case_regs[i] = 33'h1_0000_0000;
    foreach (case_grid[i]) case_grid[i] = 65'h1_0000_0000_0000_0000;
    foreach (case_beats[i]) case_beats[i] = 33'h1_0000_0000;
    foreach (case_bins[i]) case_bins[i] = 21'h10_0000;
    foreach (case_cycles[i]) case_cycles[i] = 17'h1_0000;
    case_file("info.hex", path);
    $readmemh(path, case_info);
    case_file("regs.hex", path);
    $readmemh(path, case_regs);
    case_file("grid.hex", path);
    $readmemh(path, case_grid);
    case_file("beats.hex", path);
    $readmemh(path, case_beats);
    case_file("bins.hex", path);
    $readmemh(path, case_bins);
    case_file("cycles.hex", path);
    $readmemh(path, case_cycles);
    info_lines = 0;
    while (info_lines < 16 && case_info[info_lines][16] == 1'b0) info_lines++;
    regs_lines = 0;
    while (regs_lines < 4 && case_regs[regs_lines][32] == 1'b0) regs_lines++;
    grid_lines = 0;
    while (grid_lines < NODES + 1 && case_grid[grid_lines][64] == 1'b0) grid_lines++;
    beat_lines = 0;
    while (beat_lines < CASE_BEATS && case_beats[beat_lines][32] == 1'b0) beat_lines++;
    bin_lines = 0;
    while (bin_lines < CASE_BINS && case_bins[bin_lines][20] == 1'b0) bin_lines++;
    cycle_lines = 0;
    while (cycle_lines < CASE_PROFILES && case_cycles[cycle_lines][16] == 1'b0) cycle_lines++;
    if (info_lines < 13) fail($sformatf("info.hex holds %0d lines, expected 13", info_lines));
    if (regs_lines != 3) fail($sformatf("regs.hex holds %0d lines, expected 3", regs_lines));
    if (case_info[0] == 16'hFFFF || grid_lines != case_info[0])
      fail($sformatf("grid.hex holds %0d lines, info.hex gives %04h", grid_lines, case_info[0]));
    if (case_info[1] == 16'hFFFF || beat_lines != case_info[1] || beat_lines == CASE_BEATS)
      fail($sformatf("beats.hex holds %0d lines, info.hex gives %04h", beat_lines, case_info[1]));
    if (case_info[2] == 16'hFFFF || bin_lines != case_info[2] || bin_lines == CASE_BINS)
      fail($sformatf("bins.hex holds %0d lines, info.hex gives %04h", bin_lines, case_info[2]));
    if (case_info[3] == 16'hFFFF || cycle_lines != case_info[3] || bin_lines != BINS * case_info[3])
      fail($sformatf("%0d profiles in info.hex, but %0d lines in cycles.hex and %0d in bins.hex",
                     case_info[3], cycle_lines, bin_lines));
    if (bin_lines % BINS != 0) fail($sformatf("bins.hex holds %0d lines, not whole profiles", bin_lines));
    if (case_info[12][15:0] != CYCLE_BUDGET)
      fail($sformatf("info.hex gives a profile cycle limit of %0d on line 12, the budget with %0d lane%s is %0d",
                     case_info[12][15:0], LANES, LANES == 1 ? "" : "s", CYCLE_BUDGET));
  endtask

  // The bench's own framing of a case's beats: the beats and second cycles of the last profile that
  // its 1,024th beat or the next frame beat closed.
  task automatic last_case_profile(input int beat_lines, output int beats, output int seconds);
    int open_beats;
    int open_seconds;
    open_beats = -1;
    open_seconds = 0;
    beats = -1;
    seconds = 0;
    for (int i = 0; i < beat_lines; i++) begin
      if (case_beats[i][31] !== 1'b1) continue;
      if (case_beats[i][30] === 1'b1) begin
        if (open_beats >= 0) begin
          beats = open_beats;
          seconds = open_seconds;
        end
        open_beats = 0;
        open_seconds = 0;
      end else if (open_beats < 0) begin
        continue;
      end
      open_beats++;
      open_seconds += second_cycle(case_beats[i][29:0]);
      if (open_beats == BINS) begin
        beats = open_beats;
        seconds = open_seconds;
        open_beats = -1;
      end
    end
    if (open_beats >= 0) fail($sformatf("bench: beats.hex leaves a profile of %0d beats open", open_beats));
    if (beats < 0) fail("bench: beats.hex closes no profile");
  endtask

  task automatic run_case();
    int grid_lines;
    int beat_lines;
    int bin_lines;
    int cycle_lines;
    int index[$];
    logic [47:0] word[$];
    logic [31:0] value;
    logic [31:0] irq_status;
    logic [31:0] counter [7];
    int model_max;
    int last_beats;
    int last_seconds;
    logic [6:0] counter_address [6] = '{EXTRA_BEATS, RANGE_DROPS, LATE_DROPS, SHORT_COUNT, DAMAGED_COUNT,
                                        OVERFLOW_COUNT};
    logic [31:0] counter_event [6] = '{IRQ_EXTRA_BEAT, IRQ_RANGE_DROP, IRQ_LATE_DROP, IRQ_SHORT_PROFILE,
                                       IRQ_DAMAGED_PROFILE, IRQ_FIFO_OVERFLOW};

    read_case(grid_lines, beat_lines, bin_lines, cycle_lines);
    pace_link = 1'b0;
    start_chip();
    grid_clear();
    for (int i = 0; i < grid_lines; i++) begin
      index.push_back(int'(case_grid[i][58:48]));
      word.push_back(case_grid[i][47:0]);
      if (i > 0 && index[i] <= index[i - 1]) fail("grid.hex is not in increasing index order");
    end
    load_grid(index, word);
    spi_write(X_ORIGIN, case_regs[0][31:0]);
    spi_write(X_SCALE, case_regs[1][31:0]);
    spi_write(BIN_SHIFT, case_regs[2][31:0]);
    start_run("configuration");

    // output is checked bin by bin as it arrives. When the model cannot predict the overflow count,
    // bins.hex covers only the profiles before the overflow, so later profiles are checked only for
    // 1,024 bins each with lout_frame on bin 0, PROFILE_COUNT must equal the profiles received, and at
    // least one overflow must have been counted.
    receive_restart(RX_CHECK);
    for (int i = 0; i < bin_lines; i++) expect_queue.push_back(case_bins[i][16:0]);
    receive_extra = case_info[9] == 16'hFFFF;
    for (int i = 0; i < beat_lines; i++) send_queue.push_back(case_beats[i][31:0]);
    wait_sent();
    wait_bins(bin_lines, 2_000_000.0, "output");
    wait_quiet(20_000.0);
    if (receive_position != 0)
      fail($sformatf("output stopped after bin %0d of profile %0d", receive_position, received_profiles - 1));
    note($sformatf("%0d beats sent, %0d bins in %0d profiles received and checked", beat_lines,
                   received_bins, received_profiles));

    // counters, with FFFF in info.hex for a count the model cannot predict
    spi_read(PROFILE_COUNT, value);
    if (value !== received_profiles)
      fail($sformatf("PROFILE_COUNT reads %0d, %0d profiles were received", value, received_profiles));
    counter[6] = value;
    foreach (counter_address[i]) begin
      spi_read(counter_address[i], counter[i]);
      if ($isunknown(counter[i])) fail($sformatf("%s is unknown", register_name(counter_address[i])));
      if (case_info[4 + i] != 16'hFFFF && counter[i] !== case_info[4 + i])
        fail($sformatf("%s reads %0d, the model gives %0d", register_name(counter_address[i]), counter[i],
                       case_info[4 + i]));
    end
    spi_read(IRQ_STATUS, irq_status);
    if (((irq_status & IRQ_PROFILE_DONE) != 0) !== (counter[6] != 0))
      fail($sformatf("IRQ_STATUS %03h disagrees with PROFILE_COUNT %0d", irq_status, counter[6]));
    foreach (counter_address[i])
      if (((irq_status & counter_event[i]) != 0) !== (counter[i] != 0))
        fail($sformatf("IRQ_STATUS %03h disagrees with %s = %0d", irq_status,
                       register_name(counter_address[i]), counter[i]));
    if ((irq_status & (IRQ_GRID_REFUSED | IRQ_START_REFUSED | IRQ_BIST_DONE)) != 0)
      fail($sformatf("IRQ_STATUS %03h shows a refusal or memory test", irq_status));
    if (receive_extra && counter[5] == 0) fail("OVERFLOW_COUNT reads 0, the sender overruns the input buffer");
    foreach (counter_address[i])
      if (case_info[4 + i] == 16'hFFFF)
        note($sformatf("%s reads %0d (not predicted)", register_name(counter_address[i]), counter[i]));

    // profile_cycles against the model's issue cycles
    model_max = 0;
    for (int i = 0; i < cycle_lines; i++)
      if (case_cycles[i][15:0] != 16'hFFFF && int'(case_cycles[i][15:0]) > model_max)
        model_max = case_cycles[i][15:0];
    spi_read(PROFILE_CYCLES_MAX, value);
    note($sformatf("PROFILE_CYCLES_MAX %0d, model issue cycles %0d", value, model_max));
    if (test_name == "workload") $display("FIGURE profile_cycles %0d", value);
    if (test_name == "workload" || test_name == "backlog") begin
      if (case_info[12][15:0] == 16'hFFFF) fail("info.hex gives no profile cycle limit on line 12");
      if (value > case_info[12][15:0])
        fail($sformatf("PROFILE_CYCLES_MAX %0d above the limit of %0d", value, case_info[12][15:0]));
    end
    if (test_name == "workload") begin
      spi_read(FIFO_PEAK, value);
      note($sformatf("FIFO_PEAK %0d of 256 beats", value));
      if ($isunknown(value) || value > 256) fail($sformatf("FIFO_PEAK reads %0d", value));
    end
    // line 13, where given, is the least FIFO_PEAK that shows the case's output waits took place
    if (case_info[13][16] == 1'b0) begin
      spi_read(FIFO_PEAK, value);
      note($sformatf("FIFO_PEAK %0d of 256 beats, at least %0d expected", value, case_info[13][15:0]));
      if ($isunknown(value) || value < case_info[13][15:0] || value > 256)
        fail($sformatf("FIFO_PEAK reads %0d, expected %0d to 256", value, case_info[13][15:0]));
    end
    if (test_name == "workload" || test_name == "backlog")
      if (counter[5] !== 0) fail($sformatf("OVERFLOW_COUNT reads %0d, no beat may be dropped", counter[5]));
    if (case_info[10] != 16'hFFFF) begin
      if (model_max != case_info[10])
        fail($sformatf("cycles.hex maximum %0d differs from info.hex %0d", model_max, case_info[10]));
      expect_cycles(PROFILE_CYCLES_MAX, model_max, "largest profile");
    end else begin
      note("PROFILE_CYCLES_MAX not checked, the model marks it unpredictable");
    end
    if (!receive_extra && case_info[3] != 0 && case_cycles[case_info[3] - 1][15:0] != 16'hFFFF)
      expect_cycles(PROFILE_CYCLES, case_cycles[case_info[3] - 1][15:0], "last profile");

    // CONFLICT_CYCLES against the bench's own second cycles of the last profile, which with the
    // profile's beats give the model's issue cycles
    if (!receive_extra && case_info[3] != 0) begin
      last_case_profile(beat_lines, last_beats, last_seconds);
      if (case_cycles[case_info[3] - 1][15:0] != 16'hFFFF
          && last_beats + last_seconds != int'(case_cycles[case_info[3] - 1][15:0]))
        fail($sformatf("bench: the last profile has %0d beats and %0d second cycles, cycles.hex gives %0d issue cycles",
                       last_beats, last_seconds, case_cycles[case_info[3] - 1][15:0]));
      note($sformatf("last profile: %0d beats, %0d second cycles", last_beats, last_seconds));
      expect_register(CONFLICT_CYCLES, last_seconds, 32'hFFFF_FFFF, "last profile");
    end
  endtask

  // register reset values and access types, interrupts, grid lost, refusals, GRID_ADDR
  task automatic run_spi();
    logic [6:0] read_write [6] = '{IRQ_ENABLE, X_ORIGIN, X_SCALE, BIN_SHIFT, GRID_ADDR, CTRL};
    logic [31:0] read_write_mask [6] = '{32'h3FF, 32'hF_FFFF, 32'hFFFF, 32'h1F, 32'h7FF, 32'h3};
    logic [31:0] reset_value [22];
    int nodes[$];
    int node;
    int slots[$];
    logic [15:0] original [BINS];
    bit differs;
    int row;
    int candidate;

    start_chip();

    // reset values
    foreach (reset_value[i]) reset_value[i] = 0;
    reset_value[CHIP_ID] = CHIP_ID_VALUE;
    reset_value[STATUS] = GRID_LOST | BUFFERS_READY;
    reset_value[X_SCALE] = 32'h100;
    reset_value[BIN_SHIFT] = 32'h8;
    for (int a = 0; a < 22; a++) expect_register(7'(a), reset_value[a], 32'hFFFF_FFFF, "reset value");

    // read-only registers ignore writes
    for (int a = 0; a < 22; a++)
      if (a == CHIP_ID || a == STATUS || a >= PROFILE_CYCLES) begin
        spi_write(7'(a), 32'hFFFF_FFFF);
        expect_register(7'(a), reset_value[a], 32'hFFFF_FFFF, "read-only after a write");
      end

    // read-write registers keep their defined bits only
    foreach (read_write[i]) begin
      if (read_write[i] == CTRL) begin
        spi_write(CTRL, 32'hFFFF_FFFA);
        expect_register(CTRL, PIPE_RESET, ~GRID_CLEAR, "CTRL with PIPE_RESET");
      end else begin
        spi_write(read_write[i], 32'hFFFF_FFFF);
        expect_register(read_write[i], read_write_mask[i], 32'hFFFF_FFFF, "all ones written");
        spi_write(read_write[i], 32'hA5A5_A5A5);
        expect_register(read_write[i], 32'hA5A5_A5A5 & read_write_mask[i], 32'hFFFF_FFFF, "A5 pattern written");
      end
      spi_write(read_write[i], reset_value[read_write[i]]);
      expect_register(read_write[i], reset_value[read_write[i]], 32'hFFFF_FFFF, "reset value written back");
    end
    expect_register(GRID_DATA, 0, 32'hFFFF_FFFF, "write-only GRID_DATA");
    spi_write(IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(IRQ_STATUS, 0, 32'hFFFF_FFFF, "write of ones to a clear IRQ_STATUS");

    // a frame cut short writes nothing, and a read returns zeros after its 32 bits
    spi_write(X_ORIGIN, 32'h1_2345);
    spi_transmit.delete();
    spi_push({1'b1, X_ORIGIN}, 8);
    spi_push(24'hFF_FFFF, 24);
    spi_transfer();
    expect_register(X_ORIGIN, 32'h1_2345, 32'hFFFF_FFFF, "frame cut after 24 data bits");
    spi_write(X_ORIGIN, 0);
    spi_transmit.delete();
    spi_push({1'b0, CHIP_ID}, 8);
    spi_push(0, 48);
    spi_transfer();
    for (int i = 0; i < 48; i++)
      if (spi_receive[8 + i] !== (i < 32 ? CHIP_ID_VALUE[31 - i] : 1'b0))
        fail($sformatf("long read of CHIP_ID: bit %0d after the command is %b", i, spi_receive[8 + i]));

    // START_REFUSED while GRID_LOST, write one to clear, irq under IRQ_ENABLE
    expect_irq_pin(1'b0, "no event");
    spi_write(CTRL, RUN);
    expect_register(STATUS, GRID_LOST, STATUS_RUN | GRID_LOST, "RUN while GRID_LOST");
    expect_register(IRQ_STATUS, IRQ_START_REFUSED, 32'hFFFF_FFFF, "RUN while GRID_LOST");
    expect_irq_pin(1'b0, "event not enabled");
    spi_write(IRQ_ENABLE, IRQ_START_REFUSED);
    expect_irq_pin(1'b1, "START_REFUSED enabled");
    spi_write(IRQ_STATUS, ~IRQ_START_REFUSED);
    expect_register(IRQ_STATUS, IRQ_START_REFUSED, 32'hFFFF_FFFF, "ones written to other bits");
    expect_irq_pin(1'b1, "other bits cleared");
    spi_write(IRQ_ENABLE, 32'h3FF & ~IRQ_START_REFUSED);
    expect_irq_pin(1'b0, "START_REFUSED not enabled");
    spi_write(IRQ_ENABLE, 32'h3FF);
    expect_irq_pin(1'b1, "all events enabled");
    spi_write(IRQ_STATUS, IRQ_START_REFUSED);
    expect_register(IRQ_STATUS, 0, 32'hFFFF_FFFF, "START_REFUSED cleared");
    expect_irq_pin(1'b0, "START_REFUSED cleared");
    spi_write(IRQ_ENABLE, 0);

    // grid clear clears GRID_LOST, CLEAR_BUSY seen on the first read
    spi_write(CTRL, GRID_CLEAR);
    expect_register(STATUS, CLEAR_BUSY, CLEAR_BUSY, "right after GRID_CLEAR");
    wait_status(CLEAR_BUSY, 0, 10, "grid clear");
    expect_register(STATUS, 0, GRID_LOST, "grid clear done");
    foreach (grid_v[n]) grid_v[n] = 1'b0;

    // rst_n sets GRID_LOST, 2,048 writes after GRID_ADDR = 0 clear it
    pulse_rst_n(100.0);
    #500;
    expect_register(STATUS, GRID_LOST, GRID_LOST, "after rst_n");
    // a block of nodes at full scale Z to reach the FFFE code
    for (int n = 0; n < NODES; n++) grid_pattern(n);
    for (int cy = 20; cy < 32; cy++)
      for (int cx = 40; cx < 48; cx++) grid_z[64 * cy + cx] = 20'hF_FFFF;
    grid_v[64 * 4 + 20] = 1'b0;
    grid_v[64 * 13 + 37] = 1'b0;
    grid_v[64 * 27 + 50] = 1'b0;
    for (int n = 0; n < NODES - 1; n++) nodes.push_back(n);
    load_nodes(nodes);
    expect_register(STATUS, GRID_LOST, GRID_LOST, "after 2,047 grid writes");
    expect_register(GRID_ADDR, NODES - 1, 32'hFFFF_FFFF, "after 2,047 grid writes");
    nodes.delete();
    spi_write(IRQ_STATUS, IRQ_START_REFUSED);
    spi_write(CTRL, RUN);
    expect_register(STATUS, 0, STATUS_RUN, "RUN before the last grid write");
    grid_data_frame('{node_word(NODES - 1)});
    expect_register(STATUS, 0, GRID_LOST, "after 2,048 grid writes");
    expect_register(GRID_ADDR, 0, 32'hFFFF_FFFF, "GRID_ADDR wrapped after 2,048 writes");

    // auto-increment across the wrap
    spi_write(GRID_ADDR, NODES - 2);
    grid_data_frame('{node_word(NODES - 2), node_word(NODES - 1), node_word(0)});
    expect_register(GRID_ADDR, 1, 32'hFFFF_FFFF, "three writes from 2,046");

    // a profile on the full grid
    spi_write(IRQ_STATUS, 32'h3FF);
    write_hand_registers();
    start_run("full grid");
    make_profile(0, 3, 1'b1);
    differs = 1'b0;
    for (int b = 0; b < BINS; b++) if (profile_bin[0][b] == 16'hFFFE) differs = 1'b1;
    if (!differs) fail("bench: the full grid profile has no bin at FFFE");
    slots = '{0};
    stream_and_check(slots, "full grid profile");
    for (int b = 0; b < BINS; b++) original[b] = profile_bin[0][b];

    // GRID_DATA and GRID_CLEAR refused while RUN, grid unchanged
    node = -1;
    for (int k = 100; k < BINS && node < 0; k++) begin
      row = int'(profile_beat[0][k][14:0]);
      if (row == NO_PEAK) continue;
      candidate = 64 * row_cell(row) + (((2 * k) >> 5) > 62 ? 62 : (2 * k) >> 5);
      if (!grid_v[candidate]) continue;
      grid_v[candidate] = 1'b0;
      remodel_profile(0);
      differs = 1'b0;
      for (int b = 0; b < BINS; b++) if (profile_bin[0][b] != original[b]) differs = 1'b1;
      grid_v[candidate] = 1'b1;
      if (differs) node = candidate;
    end
    remodel_profile(0);
    if (node < 0) fail("bench: no grid node found that changes the profile");
    spi_write(GRID_ADDR, node);
    spi_write(IRQ_STATUS, 32'h3FF);
    spi_transmit.delete();
    spi_push({1'b1, GRID_DATA}, 8);
    spi_push({7'b0, 1'b0, grid_z[node] ^ 20'h0_0400, grid_x[node] ^ 20'h0_0040}, 48);
    spi_transfer();
    expect_register(IRQ_STATUS, IRQ_GRID_REFUSED, IRQ_GRID_REFUSED, "GRID_DATA while RUN");
    expect_register(GRID_ADDR, node, 32'hFFFF_FFFF, "refused GRID_DATA");
    spi_write(IRQ_STATUS, IRQ_GRID_REFUSED);
    spi_write(CTRL, RUN | GRID_CLEAR);
    expect_register(STATUS, STATUS_RUN, STATUS_RUN | GRID_LOST | CLEAR_BUSY, "GRID_CLEAR while RUN");
    expect_register(IRQ_STATUS, IRQ_GRID_REFUSED, IRQ_GRID_REFUSED, "GRID_CLEAR while RUN");
    stream_and_check(slots, "profile after the refused grid writes");
    check_tally("full grid");
  endtask

  // With SCAN_MODE active and test_mode low the memories stay idle, so a profile buffer sent in scan
  // mode is not written back empty. Profile B waits behind the empty profile A and is sent whole in
  // scan mode, and D, one empty beat that lands in B's buffer afterwards, must carry B's bins. An
  // extra empty profile in pass 1 moves B from buffer 1 to buffer 0.
  task automatic scan_mode_pass(input int pass, input int slot, input int count, input string what);
    int start;
    spi_write(CTRL, PIPE_RESET);
    spi_write(CTRL, 0);
    spi_write(CTRL, RUN);
    receive_restart(RX_IGNORE);
    start = link_bins;
    for (int p = 0; p <= pass; p++) send_queue.push_back({2'b11, EMPTY_BEAT});
    send_profile(slot, 0, count, 1'b1);
    send_queue.push_back({2'b11, EMPTY_BEAT});
    send_queue.push_back({2'b11, EMPTY_BEAT});
    wait_sent();
    #1000;

    // B waits while A is sent, then goes out in scan mode; C follows it
    wait_link_bins(start + BINS * pass + 1, 30_000.0, what);
    load_instruction(IR_SCAN_MODE, what);
    wait_link_bins(start + BINS * (pass + 2) + 1, 40_000.0, what);
    load_instruction(IR_IDCODE, what);

    // RUN = 0 closes D, which is sent after C
    receive_restart(RX_SYNC);
    expect_profile(slot);
    spi_write(CTRL, 0);
    wait_expected(50_000.0, what);
    wait_quiet(5_000.0);
  endtask

  // TAP instructions, memory test, rst_n and the TAP
  task automatic run_tap();
    int slots[$];
    realtime start;
    real cycles;

    start_chip();
    expect_idcode(-1, "after jtag_trst_n");
    load_instruction(IR_BYPASS, "BYPASS");
    expect_bypass(40, -1, "BYPASS");
    expect_bypass(24, -1, "BYPASS through Pause-DR", 128'h418);
    load_instruction(4'b0110, "unused code 0110");
    expect_bypass(9, -1, "unused code 0110");
    jtag_reset_by_tms();
    expect_idcode(-1, "after Test-Logic-Reset by TMS");

    // rst_n leaves the TAP alone
    load_instruction(IR_BYPASS, "BYPASS before rst_n");
    pulse_rst_n(150.0);
    expect_bypass(17, -1, "BYPASS after rst_n");
    expect_bypass(64, 30, "BYPASS shift across rst_n");
    load_instruction(IR_IDCODE, "IDCODE");
    expect_idcode(12, "IDCODE shift across rst_n");

    // memory test on an idle chip, requests refused meanwhile
    spi_write(IRQ_STATUS, 32'h3FF);
    load_instruction(IR_BIST_START, "BIST_START");
    spi_write(CTRL, RUN);
    spi_write(CTRL, GRID_CLEAR);
    expect_register(STATUS, BIST_BUSY | GRID_LOST, STATUS_RUN | BIST_BUSY | CLEAR_BUSY | GRID_LOST,
                    "during the memory test");
    expect_register(IRQ_STATUS, IRQ_START_REFUSED | IRQ_GRID_REFUSED, IRQ_START_REFUSED | IRQ_GRID_REFUSED,
                    "RUN and GRID_CLEAR during the memory test");
    wait_status(BIST_BUSY | BIST_DONE, BIST_DONE, 20, "memory test");
    expect_register(STATUS, GRID_LOST | BIST_DONE, ~BUFFERS_READY, "memory test done");
    expect_register(STATUS, 0, BIST_FAIL, "memory test done");
    expect_register(IRQ_STATUS, IRQ_BIST_DONE, IRQ_BIST_DONE, "memory test done");
    expect_bist_pass("memory test");
    expect_start_refused("RUN after the memory test");

    // memory test length up to the BIST_DONE interrupt, GRID_DATA refused meanwhile
    spi_write(IRQ_STATUS, 32'h3FF);
    spi_write(IRQ_ENABLE, IRQ_BIST_DONE);
    spi_write(GRID_ADDR, 32'h2A5);
    expect_irq_pin(1'b0, "before the timed memory test");
    load_instruction(IR_BIST_START, "timed BIST_START");
    start = update_ir_time;
    grid_data_frame('{48'h1_2345_6789A});
    expect_register(IRQ_STATUS, IRQ_GRID_REFUSED, IRQ_GRID_REFUSED | IRQ_BIST_DONE,
                    "GRID_DATA during the memory test");
    expect_register(GRID_ADDR, 32'h2A5, 32'hFFFF_FFFF, "GRID_DATA during the memory test");
    wait_status(BIST_BUSY | BIST_DONE, BIST_DONE, 20, "timed memory test");
    if (irq !== 1'b1 || irq_rise_time <= start)
      fail($sformatf("timed memory test: irq is %b, with no rise after the Update-IR of BIST_START", irq));
    cycles = (irq_rise_time - start) / clk_period;
    note($sformatf("BIST_DONE interrupt %0.1f core cycles after the Update-IR of BIST_START", cycles));
    if (cycles < 2560.0 || cycles > 2620.0)
      fail($sformatf("timed memory test: BIST_DONE interrupt %0.1f core cycles after Update-IR, %s", cycles,
                     "expected 2560 to 2620"));
    expect_bist_pass("timed memory test");
    spi_write(IRQ_ENABLE, 0);
    configure_small("after the memory test");

    // memory test started while a profile streams
    make_profile(0, 1, 1'b0);
    make_profile(1, 2, 1'b0);
    make_profile(2, 4, 1'b0);
    slots = '{0};
    stream_and_check(slots, "profile before the memory test");
    send_profile(1, 0, BINS, 1'b1);
    send_profile(2, 0, BINS, 1'b1);
    wait_beats(500);
    load_instruction(IR_BIST_START, "BIST_START while streaming");
    receive_restart(RX_NONE);
    tally_known = 1'b0;
    wait_status(BIST_BUSY | BIST_DONE, BIST_DONE, 20, "memory test while streaming");
    expect_register(STATUS, GRID_LOST | BIST_DONE, ~BUFFERS_READY, "memory test while streaming");
    expect_bist_pass("memory test while streaming");
    wait_sent();
    wait_quiet(20_000.0);
    expect_start_refused("RUN after the memory test while streaming");
    configure_small("after the memory test while streaming");
    make_profile(3, 5, 1'b0);
    receive_restart(RX_CHECK);
    slots = '{3};
    stream_and_check(slots, "profile after the memory test while streaming");

    // rst_n cancels BIST_START until it is loaded again
    load_instruction(IR_BIST_START, "BIST_START before rst_n");
    #3000;
    pulse_rst_n(200.0);
    #500;
    expect_register(STATUS, GRID_LOST, BIST_BUSY | BIST_DONE | GRID_LOST, "rst_n during the memory test");
    configure_small("BIST_START still in the instruction register");
    expect_register(STATUS, STATUS_RUN, STATUS_RUN | BIST_BUSY, "BIST_START still in the instruction register");
    make_profile(4, 6, 1'b0);
    slots = '{4};
    stream_and_check(slots, "profile with BIST_START cancelled");
    check_tally("BIST_START cancelled");

    // rst_n cancels SCAN_MODE, test_mode is then ignored
    spi_write(CTRL, 0);
    load_instruction(IR_SCAN_MODE, "SCAN_MODE");
    receive_restart(RX_IGNORE);
    outputs_known = 1'b0;
    test_mode_drive = 1'b1;
    #2000;
    pulse_rst_n(200.0);
    #500;
    outputs_known = 1'b1;
    receive_restart(RX_NONE);
    expect_register(STATUS, GRID_LOST, GRID_LOST | BIST_BUSY, "rst_n in SCAN_MODE");
    configure_small("SCAN_MODE cancelled");
    make_profile(5, 7, 1'b0);
    slots = '{5};
    stream_and_check(slots, "profile with SCAN_MODE cancelled and test_mode high");
    check_tally("SCAN_MODE cancelled");
    test_mode_drive = 1'b0;

    // profile buffers idle in scan mode
    make_profile(6, 8, 1'b0);
    for (int k = 200; k < BINS; k++) profile_beat[6][k] = EMPTY_BEAT;
    remodel_profile(6);
    tally_known = 1'b0;
    for (int pass = 0; pass < 2; pass++)
      scan_mode_pass(pass, 6, 200, $sformatf("buffer %0d sent in scan mode", 1 - pass));
  endtask

  // jtag_trst_n held high and tck still, only rst_n asserted
  task automatic run_powerup();
    int slots[$];
    tck_enable = 1'b0;
    test_mode_drive = 1'b1;
    #0.1;
    rst_n_drive = 1'b0;
    #200;
    rst_n_drive = 1'b1;
    tally_reset();
    #100;
    for (int i = 0; i < 1500; i++) begin
      #1.3;
      if ($isunknown({lout_clk, lout_z, lout_valid, lout_frame, spi_miso, irq}))
        fail($sformatf("output unknown after reset: lout_clk %b lout_z %h lout_valid %b lout_frame %b spi_miso %b irq %b",
                       lout_clk, lout_z, lout_valid, lout_frame, spi_miso, irq));
      if ({lout_valid, lout_frame, spi_miso, irq} !== 4'b0000)
        fail($sformatf("output not low after reset: lout_valid %b lout_frame %b spi_miso %b irq %b",
                       lout_valid, lout_frame, spi_miso, irq));
    end
    outputs_known = 1'b1;
    receive_restart(RX_NONE);
    configure_small("after power-up");
    make_profile(0, 1, 1'b0);
    slots = '{0};
    stream_and_check(slots, "first profile after power-up");
    check_tally("after power-up");
  endtask

  // rst_n 1 ns after the next lin_clk edge, then a frame beat and an SPI frame right after its release
  task automatic rst_n_in_traffic(input int slot_next, input realtime length, input bit write_in_reset);
    logic [31:0] value;
    @(posedge lin_clk_drive);
    #1;
    receive_mode = RX_IGNORE;
    rst_n_drive = 1'b0;
    tally_reset();
    if (write_in_reset) begin
      #50;
      spi_write(IRQ_ENABLE, 32'h3FF);
    end
    #(length);

    // The old traffic stops three cycles before the release, as many as one lane's pacing leaves idle
    // in ten, so that the frame beat goes out on the first lin_clk edge after it.
    @(posedge lin_clk_drive);
    #1;
    send_queue.delete();
    repeat (3) @(posedge lin_clk_drive);
    #1;
    send_profile(slot_next, 0, BINS, 1'b1);
    #2;
    rst_n_drive = 1'b1;
    receive_restart(RX_NONE);
    @(posedge clk_drive);
    #1;
    spi_write(X_ORIGIN, 32'h5_A5A5);
    spi_read(X_ORIGIN, value);
    if (value !== 32'h5_A5A5 && value !== 0)
      fail($sformatf("SPI write right after rst_n: X_ORIGIN reads %08h, expected 5A5A5 or 0", value));
    note($sformatf("SPI frame right after rst_n was %s", value == 0 ? "ignored" : "served"));
    expect_register(X_SCALE, 32'h100, 32'hFFFF_FFFF, "after rst_n");
    expect_register(BIN_SHIFT, 32'h8, 32'hFFFF_FFFF, "after rst_n");
    expect_register(GRID_ADDR, 0, 32'hFFFF_FFFF, "after rst_n");
    expect_register(IRQ_ENABLE, 0, 32'hFFFF_FFFF, "after rst_n");
    expect_register(CTRL, 0, 32'hFFFF_FFFF, "after rst_n");
    expect_register(PROFILE_COUNT, 0, 32'hFFFF_FFFF, "after rst_n");
    expect_register(STATUS, GRID_LOST, STATUS_RUN | GRID_LOST, "after rst_n");
    expect_irq_pin(1'b0, "after rst_n");
    expect_start_refused("RUN after rst_n");
    wait_sent();
  endtask

  // recovery, stray beats before the first frame, then one checked profile
  task automatic recover_and_check(input int slot, input int stray_slot, input string what);
    int slots[$];
    configure_small(what);
    receive_restart(RX_CHECK);
    send_profile(stray_slot, 400, 300, 1'b0);
    slots = '{slot};
    stream_and_check(slots, what);
    check_tally(what);
  endtask

  task automatic run_resets();
    int offsets [4] = '{3, 517, 1023, 1624};
    int slots[$];
    int nodes[$];
    logic [31:0] count;

    start_chip();
    small_grid(nodes);
    for (int s = 0; s < 6; s++) make_profile(s, s + 1, 1'b0);

    // (a) rst_n alone in mid-traffic
    foreach (offsets[i]) begin
      configure_small($sformatf("before rst_n at beat %0d", offsets[i]));
      receive_restart(RX_CHECK);
      expect_profile(0);
      expect_profile(1);
      send_profile(0, 0, BINS, 1'b1);
      send_profile(1, 0, BINS, 1'b1);
      wait_beats(offsets[i]);
      rst_n_in_traffic(2, i == 3 ? 5000.0 : 200.0, i == 3);
      recover_and_check(3, 4, $sformatf("profile after rst_n at beat %0d", offsets[i]));
    end

    // (b) PIPE_RESET alone in mid-traffic, the profile closed before it stays counted
    spi_read(PROFILE_COUNT, count);
    receive_restart(RX_CHECK);
    expect_profile(0);
    expect_profile(1);
    send_profile(0, 0, BINS, 1'b1);
    send_profile(1, 0, BINS, 1'b1);
    wait_beats(BINS + 400);
    spi_write(CTRL, PIPE_RESET);
    receive_mode = RX_IGNORE;
    #1000;
    receive_restart(RX_NONE);
    tally_known = 1'b0;
    expect_register(CTRL, PIPE_RESET, 32'hFFFF_FFFB, "PIPE_RESET held");
    expect_register(X_ORIGIN, HAND_X_ORIGIN, 32'hFFFF_FFFF, "PIPE_RESET held");
    expect_register(PROFILE_COUNT, count + 1, 32'hFFFF_FFFF, "PIPE_RESET held");
    expect_register(STATUS, 0, STATUS_RUN | GRID_LOST, "PIPE_RESET held");
    wait_sent();
    receive_restart(RX_CHECK);
    expect_optional(2);
    expect_profile(3);
    spi_transmit.delete();
    spi_push({1'b1, CTRL}, 8);
    spi_push(RUN, 32);
    fork
      spi_transfer();
      begin
        repeat (40) @(posedge spi_sclk_drive);
        send_profile(2, 0, BINS, 1'b1);
        send_profile(3, 0, BINS, 1'b1);
      end
    join
    wait_sent();
    wait_expected(200_000.0, "after PIPE_RESET");
    wait_quiet(20_000.0);
    note($sformatf("profile starting right after PIPE_RESET was %s", optional_taken ? "taken" : "discarded"));
    expect_register(PROFILE_COUNT, count + 2 + optional_taken, 32'hFFFF_FFFF, "after PIPE_RESET");

    // (c) jtag_trst_n alone in mid-traffic, IDCODE from the first tck edge after it
    load_instruction(IR_BYPASS, "BYPASS before jtag_trst_n");
    pulse_rst_n(100.0);
    #500;
    configure_small("before jtag_trst_n");
    receive_restart(RX_CHECK);
    slots = '{0, 1, 2};
    fork
      stream_and_check(slots, "profiles across jtag_trst_n");
      begin
        wait_beats(BINS + 500);
        pulse_trst(100.0);
        expect_idcode(-1, "first access after jtag_trst_n");
      end
    join
    check_tally("across jtag_trst_n");

    // (d) minimum resets: rst_n alone, jtag_trst_n alone, both
    load_instruction(IR_BYPASS, "BYPASS before a short jtag_trst_n");
    pulse_trst(100.0);
    expect_idcode(-1, "after a 100 ns jtag_trst_n");
    expect_register(STATUS, STATUS_RUN, STATUS_RUN | GRID_LOST, "after a 100 ns jtag_trst_n");
    load_instruction(IR_BYPASS, "BYPASS before a short rst_n");
    pulse_rst_n(100.0);
    #500;
    expect_register(STATUS, GRID_LOST, STATUS_RUN | GRID_LOST, "after a 100 ns rst_n");
    expect_register(X_ORIGIN, 0, 32'hFFFF_FFFF, "after a 100 ns rst_n");
    expect_register(PROFILE_COUNT, 0, 32'hFFFF_FFFF, "after a 100 ns rst_n");
    expect_bypass(12, -1, "after a 100 ns rst_n");
    recover_and_check(4, 5, "profile after a 100 ns rst_n");
    load_instruction(IR_BYPASS, "BYPASS before both resets");
    @(posedge jtag_tck_drive);
    #20;
    rst_n_drive = 1'b0;
    jtag_trst_n_drive = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    #100;
    rst_n_drive = 1'b1;
    jtag_trst_n_drive = 1'b1;
    tally_reset();
    expect_idcode(-1, "after both resets of 100 ns");
    expect_register(STATUS, GRID_LOST, STATUS_RUN | GRID_LOST, "after both resets of 100 ns");
    expect_register(X_ORIGIN, 0, 32'hFFFF_FFFF, "after both resets of 100 ns");
    recover_and_check(5, 0, "profile after both resets of 100 ns");
  endtask

  // rst_n swept in 1 ns steps across the lin_clk cycle in which a beat enters the chip
  task automatic run_reset_sweep();
    int nodes[$];
    start_chip();
    small_grid(nodes);
    make_profile(0, 1, 1'b0);
    make_profile(1, 2, 1'b0);
    for (int offset = 0; offset < 16; offset++) begin
      configure_small($sformatf("before rst_n at offset %0d ns", offset - 8));
      receive_restart(RX_NONE);
      send_profile(0, 0, BINS, 1'b1);
      wait_beats(299);
      #(LINK_DRIVE_DELAY + offset);
      rst_n_drive = 1'b0;
      #100;
      rst_n_drive = 1'b1;
      tally_reset();
      #500;
      expect_register(STATUS, GRID_LOST, STATUS_RUN | GRID_LOST, "after rst_n in the sweep");
      wait_sent();
      recover_and_check(1, 0, $sformatf("profile after rst_n at offset %0d ns", offset - 8));
    end
  endtask

  // Row grid: X follows the row (32,768 cy) and Z the column (512 cx) over row cells 5 to 9. With
  // these registers row code 5,120 + 4b + f, f from 0 to 3, lands in bin b, and a point's code is its
  // column, so a nearer point is one further left.
  localparam logic [19:0] ROW_X_ORIGIN = 20'd163840;
  localparam logic [15:0] ROW_X_SCALE = 16'd8;
  localparam logic [4:0] ROW_BIN_SHIFT = 5'd10;
  localparam int NONE = -1;
  localparam int ROW_SLOTS = 72;
  localparam int SCRATCH = ROW_SLOTS - 1;
  localparam int ONE_LANE_BUSY = 7;
  localparam realtime LIN_PERIOD = 2.0 * LIN_HALF_PERIOD;
  localparam int WRITE_FRAME_BITS = 40;
  localparam int STOP_GUARD = 30;
  localparam int FIFO_DEPTH = 256;

  logic [29:0] row_beat [ROW_SLOTS][BINS];
  int row_length [ROW_SLOTS];
  logic [15:0] row_bin [ROW_SLOTS][BINS];
  int row_late [ROW_SLOTS];
  int row_range [ROW_SLOTS];
  int row_seconds [ROW_SLOTS];
  bit row_grid_ready = 1'b0;

  function automatic logic [14:0] bin_row(input int bin);
    return bin < 0 ? NO_PEAK : 15'(5120 + 4 * bin + bin % 4);
  endfunction

  function automatic logic [29:0] bin_beat(input int bin0, input int bin1);
    return {bin_row(bin1), bin_row(bin0)};
  endfunction

  // 0 for no point, 1 for a point outside the bins, 2 for a point in a bin
  function automatic int bin_point(input int column, input int row, output int bin, output logic [15:0] code);
    bit valid;
    longint x;
    longint z;
    longint index;
    bin = -1;
    code = 16'hFFFF;
    if (row == NO_PEAK) return 0;
    model_point(column, row, valid, x, z);
    if (!valid) return 0;
    if (x < longint'(ROW_X_ORIGIN)) return 1;
    index = ((x - longint'(ROW_X_ORIGIN)) * longint'(ROW_X_SCALE)) >> ROW_BIN_SHIFT;
    if (index > BINS - 1) return 1;
    bin = int'(index);
    code = (z >> 4) > 64'hFFFE ? 16'hFFFE : 16'(z >> 4);
    return 2;
  endfunction

  function automatic void row_model(input int slot);
    int window;
    int kind;
    int bin;
    logic [15:0] code;
    window = 0;
    row_late[slot] = 0;
    row_range[slot] = 0;
    row_seconds[slot] = 0;
    for (int b = 0; b < BINS; b++) row_bin[slot][b] = 16'hFFFF;
    for (int k = 0; k < row_length[slot]; k++) begin
      row_seconds[slot] += second_cycle(row_beat[slot][k]);
      for (int lane = 0; lane < 2; lane++) begin
        kind = bin_point(2 * k + lane, int'(row_beat[slot][k][15 * lane +: 15]), bin, code);
        if (kind == 1) row_range[slot]++;
        if (kind != 2) continue;
        if (bin < 4 * window) begin
          row_late[slot]++;
          continue;
        end
        if (bin > 4 * window + 19) window = (bin >> 2) - 4;
        if (code < row_bin[slot][bin]) row_bin[slot][bin] = code;
      end
    end
  endfunction

  // row profiles
  function automatic void row_clear(input int slot);
    row_length[slot] = 0;
  endfunction

  function automatic void row_add(input int slot, input int bin0, input int bin1);
    row_beat[slot][row_length[slot]] = bin_beat(bin0, bin1);
    row_length[slot]++;
  endfunction

  function automatic void row_empty(input int slot);
    row_clear(slot);
    row_add(slot, NONE, NONE);
  endfunction

  // 1,024 beats with lane 0 of beat k in bin k, and lane 1 too on every pair-th beat (0 for never)
  function automatic void row_full(input int slot, input int pair);
    row_clear(slot);
    for (int k = 0; k < BINS; k++) row_add(slot, k, pair > 0 && k % pair == 0 ? k : NONE);
  endfunction

  // lane 0 of beat j in bin step * j, lane 1 without a peak
  function automatic void row_ramp(input int slot, input int beats, input int step);
    row_clear(slot);
    for (int j = 0; j < beats; j++) row_add(slot, step * j, NONE);
  endfunction

  // one to four beats whose points spread over the whole profile, one lane in five without a peak
  function automatic void row_small(input int slot, input int variant);
    int beats;
    int base;
    int step;
    int point [2];
    beats = 1 + variant % 4;
    base = (53 * variant) % 40;
    step = (BINS - 1 - base) / (2 * beats - 1);
    row_clear(slot);
    for (int k = 0; k < beats; k++) begin
      for (int lane = 0; lane < 2; lane++)
        point[lane] = (variant + 2 * k + lane) % 5 == 4 ? NONE : base + (2 * k + lane) * step;
      row_add(slot, point[0], point[1]);
    end
  endfunction

  function automatic void row_grid_nodes(output int nodes[$]);
    nodes.delete();
    foreach (grid_v[n]) grid_v[n] = 1'b0;
    for (int cy = 5; cy <= 9; cy++)
      for (int cx = 0; cx < 64; cx++) begin
        grid_x[64 * cy + cx] = 20'(32768 * cy);
        grid_z[64 * cy + cx] = 20'(512 * cx);
        grid_v[64 * cy + cx] = 1'b1;
        nodes.push_back(64 * cy + cx);
      end
  endfunction

  // bin_row against the grid and binning formulas, in every column
  task automatic check_row_grid();
    int bin;
    logic [15:0] code;
    for (int b = 0; b < BINS; b++)
      for (int lane = 0; lane < 2; lane++)
        if (bin_point(2 * b + lane, int'(bin_row(b)), bin, code) != 2 || bin != b || code != 16'(2 * b + lane))
          fail($sformatf("bench: row code %0d in column %0d gives bin %0d code %04h, expected bin %0d code %04h",
                         bin_row(b), 2 * b + lane, bin, code, b, 2 * b + lane));
  endtask

  // Every run starts from rst_n with the row grid loaded. Runs listed together share the load, and
  // counters are checked against their values at the start of each run.
  logic [31:0] count_base [32];

  task automatic row_setup(input bit fresh, input string what);
    int nodes[$];
    logic [6:0] counters [7] = '{PROFILE_COUNT, OVERFLOW_COUNT, EXTRA_BEATS, RANGE_DROPS, LATE_DROPS,
                                 SHORT_COUNT, DAMAGED_COUNT};
    if (!row_grid_ready || fresh) begin
      if (row_grid_ready) begin
        pulse_rst_n(200.0);
        #500;
      end else begin
        start_chip();
      end
      receive_mode = RX_IGNORE;
      pace_link = 1'b0;
      grid_clear();
      row_grid_nodes(nodes);
      load_nodes(nodes);
      spi_write(X_ORIGIN, ROW_X_ORIGIN);
      spi_write(X_SCALE, ROW_X_SCALE);
      spi_write(BIN_SHIFT, ROW_BIN_SHIFT);
      check_row_grid();
      row_grid_ready = 1'b1;
    end
    expect_register(STATUS, BUFFERS_READY, STATUS_RUN | GRID_LOST | BUFFERS_READY, what);
    spi_write(IRQ_STATUS, 32'h3FF);
    spi_write(IRQ_ENABLE, 0);
    foreach (counters[i]) spi_read(counters[i], count_base[counters[i]]);
  endtask

  task automatic expect_count(input logic [6:0] address, input int delta, input string what);
    expect_register(address, count_base[address] + delta, 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_quiet_counters(input string what);
    expect_count(OVERFLOW_COUNT, 0, what);
    expect_count(EXTRA_BEATS, 0, what);
    expect_count(DAMAGED_COUNT, 0, what);
    expect_count(RANGE_DROPS, 0, what);
    expect_count(LATE_DROPS, 0, what);
  endtask

  // polls PROFILE_COUNT until count profiles have been handed over since the run started
  task automatic wait_handed(input int count, input realtime limit, input string what);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      spi_read(PROFILE_COUNT, value);
      if (value >= count_base[PROFILE_COUNT] + count) return;
      if ($realtime - start > limit)
        fail($sformatf("%s: PROFILE_COUNT reads %0d, %0d profiles handed over of %0d expected", what, value,
                       value - count_base[PROFILE_COUNT], count));
    end
  endtask

  // Beats are staged and then launched on one lin_clk edge, so that staged entry i is taken by the
  // chip exactly (i + 1) lin_clk periods after that edge.
  logic [31:0] row_stage[$];
  realtime row_launch_edge = 0;

  function automatic int row_send(input int slot, input int busy);
    int first;
    first = row_stage.size();
    for (int k = 0; k < row_length[slot]; k++) begin
      row_stage.push_back({1'b1, k == 0, row_beat[slot][k]});
      if (busy < PACE_WINDOW && k % busy == busy - 1 && k != row_length[slot] - 1)
        repeat (PACE_WINDOW - busy) row_stage.push_back('0);
    end
    return first;
  endfunction

  function automatic void row_idle(input int cycles);
    repeat (cycles) row_stage.push_back('0);
  endfunction

  // A RUN = 0 write may take effect a few cycles late, so beats without peaks fill the first 300 ns
  // after it. Every later beat carries peaks or frames and must leave no trace.
  function automatic void row_after_stop();
    repeat (STOP_GUARD) row_stage.push_back({2'b10, EMPTY_BEAT});
    for (int j = 0; j < 50; j++) row_stage.push_back({2'b10, bin_beat(600 + j, NONE)});
    for (int j = 0; j < 20; j++) row_stage.push_back({1'b1, j == 0, bin_beat(40 * j, 40 * j + 1)});
    row_stage.push_back({2'b11, EMPTY_BEAT});
  endfunction

  task automatic row_launch();
    if (send_queue.size() != 0) fail("bench: beats still queued at a launch");
    @(posedge lin_clk_drive);
    row_launch_edge = $realtime;
    #1;
    foreach (row_stage[i]) send_queue.push_back(row_stage[i]);
    row_stage.delete();
  endtask

  function automatic realtime entry_taken(input int entry);
    return row_launch_edge + (entry + 1) * LIN_PERIOD;
  endfunction

  // a register write whose last bit rises on spi_sclk at the given time
  task automatic spi_write_at(input realtime at, input logic [6:0] address, input logic [31:0] data);
    realtime start;
    start = at - (2 * WRITE_FRAME_BITS - 1) * SPI_HALF_PERIOD;
    if (start < $realtime) fail($sformatf("bench: a write due at %0.1f ns must start in the past", at));
    #(start - $realtime);
    spi_write(address, data);
  endtask

  // every bin on the link, in order
  bit link_recording = 1'b0;
  logic [16:0] link_record[$];
  realtime record_time = 0;

  initial begin
    forever begin
      @(link_cb);
      if (link_recording && link_cb.lout_valid === 1'b1) begin
        link_record.push_back({link_cb.lout_frame, link_cb.lout_z});
        record_time = $realtime;
      end
    end
  end

  task automatic record_restart();
    link_record.delete();
    record_time = $realtime;
    link_recording = 1'b1;
  endtask

  // a wait that runs out leaves the verdict to the checks of the bins and their count
  task automatic wait_record_bins(input int target, input realtime limit);
    realtime start;
    start = $realtime;
    while (link_record.size() < target && $realtime - start < limit) #100;
  endtask

  task automatic wait_record(input int profiles, input realtime limit);
    wait_record_bins(BINS * profiles, limit);
  endtask

  task automatic record_settle(input realtime quiet);
    do #1000; while ($realtime - record_time < quiet);
  endtask

  task automatic check_record_size(input int profiles, input string what);
    if (link_record.size() != BINS * profiles)
      fail($sformatf("%s: %0d bins on the link (%0d profiles and %0d bins), expected %0d profiles", what,
                     link_record.size(), link_record.size() / BINS, link_record.size() % BINS, profiles));
  endtask

  task automatic check_row_output(input int slot, input int index, input string what);
    logic [16:0] seen;
    logic [16:0] expected;
    if (link_record.size() < BINS * (index + 1))
      fail($sformatf("%s: profile %0d on the link is missing", what, index));
    for (int b = 0; b < BINS; b++) begin
      seen = link_record[BINS * index + b];
      expected = {b == 0, row_bin[slot][b]};
      if (seen !== expected)
        fail($sformatf("%s: bin %0d of profile %0d on the link: expected frame %b code %04h, seen frame %b code %04h",
                       what, b, index, expected[16], expected[15:0], seen[16], seen[15:0]));
    end
  endtask

  // The beats of a sent profile that the chip kept, found from its bins on the link: each beat has a
  // point in a bin of its own, and a kept beat's columns count only the beats kept before it. The bins
  // must then be exactly those of the kept beats. runs counts the stretches of lost beats.
  task automatic check_lossy_output(input int slot, input int index, output int kept, output int runs,
                                    input string what);
    int bin;
    logic [15:0] code;
    int lane;
    bit lost;
    bit kept_beat;
    runs = 0;
    lost = 1'b0;
    row_clear(SCRATCH);
    if (link_record.size() < BINS * (index + 1))
      fail($sformatf("%s: profile %0d on the link is missing", what, index));
    for (int k = 0; k < row_length[slot]; k++) begin
      lane = row_beat[slot][k][14:0] == NO_PEAK ? 1 : 0;
      if (bin_point(2 * row_length[SCRATCH] + lane, int'(row_beat[slot][k][15 * lane +: 15]), bin, code) != 2)
        fail($sformatf("bench: beat %0d of slot %0d has no point in a bin", k, slot));
      kept_beat = link_record[BINS * index + bin][15:0] === code;
      if (kept_beat) begin
        row_beat[SCRATCH][row_length[SCRATCH]] = row_beat[slot][k];
        row_length[SCRATCH]++;
      end
      if (!kept_beat && !lost) runs++;
      lost = !kept_beat;
    end
    kept = row_length[SCRATCH];
    row_model(SCRATCH);
    check_row_output(SCRATCH, index, $sformatf("%s, %0d of %0d beats kept", what, kept, row_length[slot]));
  endtask

  // After RUN = 0, STATUS.RUN must clear before the last profile of the stop is on the link, whose
  // hand-over and 1,024 bins follow the issue of its closing token. A read returns 3.3 us after
  // the chip samples STATUS, less than a profile's bins take.
  task automatic wait_drained(input int profiles, input realtime limit, input string what);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      spi_read(STATUS, value);
      if ((value & STATUS_RUN) == 0) begin
        note($sformatf("%s: STATUS.RUN clear with %0d bins of %0d profiles on the link", what,
                       link_record.size(), profiles));
        return;
      end
      if (link_record.size() >= BINS * profiles)
        fail($sformatf("%s: STATUS reads %08h with all %0d profiles of the stop on the link", what, value,
                       profiles));
      if ($realtime - start > limit)
        fail($sformatf("%s: STATUS reads %08h after %0.1f us, with %0d bins of %0d profiles on the link", what,
                       value, limit / 1000.0, link_record.size(), profiles));
    end
  endtask

  // profiles closed while both profile buffers are busy wait and are sent in close order
  task automatic run_queue_wait();
    int first;
    int slots[$];
    int late;
    row_setup(1'b0, "queue wait");

    // one-beat and short profiles back to back behind a full one
    row_full(0, 1);
    row_empty(1);
    row_empty(2);
    row_empty(3);
    row_clear(4);
    row_add(4, 866, 868);
    row_add(4, 1009, 1011);
    row_add(4, NONE, NONE);
    row_clear(5);
    row_add(5, 959, NONE);
    row_add(5, 1016, 1017);
    row_clear(6);
    row_add(6, 423, NONE);
    row_add(6, 1023, NONE);
    row_add(6, 1004, 1008);
    row_empty(7);
    slots = '{0, 1, 2, 3, 4, 5, 6, 7};
    record_restart();
    start_run("first queue");
    void'(row_send(0, ONE_LANE_BUSY));
    for (int s = 1; s < 8; s++) void'(row_send(s, PACE_WINDOW));
    row_launch();
    wait_record(7, 300_000.0);
    spi_write(CTRL, 0);
    wait_record(8, 50_000.0);
    record_settle(20_000.0);
    foreach (slots[i]) begin
      row_model(slots[i]);
      check_row_output(slots[i], i, "first queue");
    end
    check_record_size(8, "first queue");

    // Twelve small profiles behind a full one, then a full profile that starts while the second last
    // of them is sent, so that it is closed behind the last one whether or not it is written behind
    // the transmitter, and three small ones behind it.
    row_full(10, 3);
    for (int s = 11; s <= 22; s++) row_small(s, s - 10);
    row_full(23, 0);
    for (int s = 24; s <= 26; s++) row_small(s, s - 10);
    row_clear(27);
    row_add(27, 512, NONE);
    start_run("second queue");
    void'(row_send(10, ONE_LANE_BUSY));
    for (int s = 11; s <= 22; s++) void'(row_send(s, PACE_WINDOW));
    row_launch();
    first = link_record.size() / BINS;
    wait_record_bins(BINS * (first + 12) - 150, 400_000.0);
    void'(row_send(23, ONE_LANE_BUSY));
    for (int s = 24; s <= 27; s++) void'(row_send(s, PACE_WINDOW));
    row_launch();
    wait_record(first + 17, 200_000.0);
    spi_write(CTRL, 0);
    wait_record(first + 18, 50_000.0);
    record_settle(20_000.0);
    for (int s = 10; s <= 27; s++) slots.push_back(s);
    late = 0;
    foreach (slots[i]) begin
      row_model(slots[i]);
      late += row_late[slots[i]];
      if (i >= first) check_row_output(slots[i], i, "second queue");
    end
    check_record_size(slots.size(), "second queue");
    note($sformatf("%0d profiles received in close order", slots.size()));
    if (late != 0) fail("bench: a queued profile has late points");
    expect_count(PROFILE_COUNT, slots.size(), "queued profiles");
    expect_count(SHORT_COUNT, slots.size() - 3, "queued profiles");
    expect_quiet_counters("queued profiles");
  endtask

  // RUN = 0 closes the open profile, and every beat taken before it is still sent
  task automatic run_run_stop();
    int last;
    int slots[$];
    realtime taken;
    logic [31:0] value;
    row_setup(1'b0, "run stop");

    // the write right after the last beat of an open profile that waits in the input buffer
    row_full(0, 1);
    row_empty(1);
    row_empty(2);
    row_ramp(3, 200, 1);
    record_restart();
    start_run("open profile");
    void'(row_send(0, PACE_BEATS));
    void'(row_send(1, PACE_WINDOW));
    void'(row_send(2, PACE_WINDOW));
    last = row_send(3, PACE_WINDOW) + row_length[3] - 1;
    row_after_stop();
    row_launch();
    taken = entry_taken(last);
    spi_write_at(taken + 20.0, CTRL, 0);

    // Profile 3 issues only once profile 2 has a buffer, which profile 0 frees with its last bin, so
    // while profile 0 is on the link the beats of profile 3 are still in the input buffer.
    spi_read(STATUS, value);
    note($sformatf("open profile: %0d bins on the link after the first STATUS read", link_record.size()));
    if (link_record.size() >= BINS) fail("bench: profile 0 had left the link when STATUS was read");
    if ((value & STATUS_RUN) == 0)
      fail($sformatf("open profile: STATUS reads %08h right after RUN = 0, with profile 3 in the input buffer",
                     value));
    expect_register(CTRL, 0, RUN, "open profile");
    wait_drained(4, 200_000.0, "open profile");
    wait_record(4, 200_000.0);
    record_settle(30_000.0);
    slots = '{0, 1, 2, 3};
    foreach (slots[i]) begin
      row_model(slots[i]);
      check_row_output(slots[i], i, "open profile");
    end
    check_record_size(4, "open profile");
    expect_count(PROFILE_COUNT, 4, "open profile");
    expect_count(SHORT_COUNT, 3, "open profile");
    expect_register(IRQ_STATUS, IRQ_SHORT_PROFILE, IRQ_SHORT_PROFILE, "open profile");
    expect_quiet_counters("open profile");

    // the write right after a frame beat that closed the profile before it
    row_setup(1'b0, "closed profile");
    row_ramp(3, 200, 3);
    row_empty(4);
    record_restart();
    start_run("closed profile");
    void'(row_send(0, PACE_BEATS));
    void'(row_send(1, PACE_WINDOW));
    void'(row_send(2, PACE_WINDOW));
    void'(row_send(3, PACE_WINDOW));
    last = row_send(4, PACE_WINDOW);
    row_after_stop();
    row_launch();
    spi_write_at(entry_taken(last) + 20.0, CTRL, 0);
    wait_record(5, 200_000.0);
    record_settle(30_000.0);
    slots = '{0, 1, 2, 3, 4};
    foreach (slots[i]) begin
      row_model(slots[i]);
      check_row_output(slots[i], i, "closed profile");
    end
    check_record_size(5, "closed profile");
    expect_count(PROFILE_COUNT, 5, "closed profile");
    expect_count(SHORT_COUNT, 4, "closed profile");
    expect_quiet_counters("closed profile");

    // sixty small profiles behind a full one and an open frame beat, the write 2 us after it
    row_setup(1'b0, "sixty profiles");
    slots = '{0};
    for (int s = 1; s <= 60; s++) begin
      row_small(s, s);
      slots.push_back(s);
    end
    row_clear(61);
    row_add(61, 700, NONE);
    slots.push_back(61);
    record_restart();
    start_run("sixty profiles");
    foreach (slots[i]) last = row_send(slots[i], i == 0 ? PACE_BEATS : PACE_WINDOW);
    row_idle(200);
    row_after_stop();
    row_launch();
    spi_write_at(entry_taken(last) + 2005.0, CTRL, 0);
    wait_record(slots.size(), 2_000_000.0);
    record_settle(30_000.0);
    foreach (slots[i]) begin
      row_model(slots[i]);
      check_row_output(slots[i], i, "sixty profiles");
    end
    check_record_size(slots.size(), "sixty profiles");
    expect_count(PROFILE_COUNT, slots.size(), "sixty profiles");
    expect_count(SHORT_COUNT, slots.size() - 1, "sixty profiles");
    expect_quiet_counters("sixty profiles");
  endtask

  // PROFILE_CYCLES, CONFLICT_CYCLES and PROFILE_CYCLES_MAX of a full profile and of one-beat profiles
  localparam int FIGURE_PROFILES = 7;
  int figure_low [FIGURE_PROFILES + 1];
  int figure_seconds [FIGURE_PROFILES + 1];
  bit figure_waits [FIGURE_PROFILES + 1];
  realtime figure_taken [FIGURE_PROFILES + 1];
  realtime figure_seen [FIGURE_PROFILES + 1];
  int figure_read;
  int figure_peak;
  int figure_largest;
  bit figure_watch;

  // Profile i reads at least its beats and second cycles. One that may wait for a profile buffer
  // counts the wait, so it reads at most the core cycles from the lin_clk edge that takes its first
  // beat to the first sign of its hand-over at the pins (its first bin on the link, or a PROFILE_COUNT
  // read that shows it), rounded down, plus two for a clock edge at either end. Any other profile
  // reads at most 24 cycles above its beats and second cycles.
  function automatic int figure_high(input int profile);
    if (!figure_waits[profile]) return figure_low[profile] + 24;
    return int'($floor((figure_seen[profile] - figure_taken[profile]) / clk_period)) + 2;
  endfunction

  function automatic string figure_ceilings(input int first, input int last);
    string text;
    text = $sformatf("%0d", figure_high(first));
    for (int i = first + 1; i <= last; i++) text = {text, $sformatf(" and %0d", figure_high(i))};
    return text;
  endfunction

  // profiles 1 to handed have been handed over by the given time
  function automatic void figure_sighting(input int handed, input realtime at);
    for (int i = 1; i <= handed && i <= FIGURE_PROFILES; i++)
      if (figure_seen[i] == 0.0 || at < figure_seen[i]) figure_seen[i] = at;
  endfunction

  // The chip samples PROFILE_COUNT before it drives the first data bit of the read, which the bench
  // takes 3.3 us before the read returns.
  task automatic read_handed(output int handed);
    logic [31:0] value;
    spi_read(PROFILE_COUNT, value);
    handed = int'(value - count_base[PROFILE_COUNT]);
    figure_sighting(handed, $realtime - SPI_FRAME_GAP - (2 * WRITE_FRAME_BITS - 16) * SPI_HALF_PERIOD);
  endtask

  // first bin of each profile on the link, from profile 2 on
  task automatic watch_first_bins();
    int profile;
    profile = 2;
    while (figure_watch && profile <= FIGURE_PROFILES) begin
      @(link_cb);
      if (link_record.size() > BINS * (profile - 1)) begin
        figure_sighting(profile, $realtime);
        profile++;
      end
    end
  endtask

  // Readings taken while profiles first to last had been handed over. Up to profile figure_read every
  // profile was read alone, and while that covers them all PROFILE_CYCLES_MAX must equal the largest
  // PROFILE_CYCLES read.
  task automatic check_figures(input int first, input int last, input logic [31:0] cycles,
                               input logic [31:0] conflicts, input logic [31:0] largest, input string what);
    bit match;
    string ranges;
    string readings;
    int least;
    int ceiling;
    readings = $sformatf("PROFILE_CYCLES %0d, CONFLICT_CYCLES %0d, PROFILE_CYCLES_MAX %0d with profile %0d%s handed over",
                         cycles, conflicts, largest, first, first == last ? "" : $sformatf(" to %0d", last));
    match = 1'b0;
    ranges = "";
    for (int i = first; i <= last; i++) begin
      if (cycles >= figure_low[i] && cycles <= figure_high(i)) match = 1'b1;
      if (i > first) ranges = {ranges, " or "};
      ranges = {ranges, $sformatf("%0d to %0d", figure_low[i], figure_high(i))};
    end
    if ($isunknown(cycles) || cycles == 32'hFFFF || !match)
      fail($sformatf("%s: %s, expected PROFILE_CYCLES %s", what, readings, ranges));
    match = 1'b0;
    ranges = "";
    for (int i = first; i <= last; i++) begin
      if (conflicts == figure_seconds[i]) match = 1'b1;
      if (i > first) ranges = {ranges, " or "};
      ranges = {ranges, $sformatf("%0d", figure_seconds[i])};
    end
    if ($isunknown(conflicts) || !match)
      fail($sformatf("%s: %s, expected CONFLICT_CYCLES %s", what, readings, ranges));

    // largest so far
    if (first == last && first == figure_read + 1) figure_read = last;
    if (cycles > figure_peak) figure_peak = int'(cycles);
    least = figure_largest > figure_peak ? figure_largest : figure_peak;
    ceiling = 0;
    for (int i = 1; i <= last; i++) if (figure_high(i) > ceiling) ceiling = figure_high(i);
    if (figure_read == last) begin
      if ($isunknown(largest) || largest != figure_peak)
        fail($sformatf("%s: %s, expected PROFILE_CYCLES_MAX %0d", what, readings, figure_peak));
    end else if ($isunknown(largest) || largest == 32'hFFFF || largest < least || largest > ceiling) begin
      fail($sformatf("%s: %s, expected PROFILE_CYCLES_MAX %0d to %0d", what, readings, least, ceiling));
    end
    figure_largest = int'(largest);
  endtask

  task automatic run_profile_figures();
    int entry [FIGURE_PROFILES + 1];
    int first;
    int handed_first;
    int handed_last;
    string span;
    logic [31:0] cycles;
    logic [31:0] conflicts;
    logic [31:0] largest;
    realtime start;
    row_setup(1'b1, "profile figures");
    figure_read = 0;
    figure_peak = 0;
    figure_largest = 0;
    foreach (figure_seen[i]) figure_seen[i] = 0.0;

    // a full profile alone
    row_full(0, 1);
    row_model(0);
    for (int s = 1; s <= 5; s++) begin
      row_empty(s);
      row_model(s);
    end
    figure_low[1] = BINS + row_seconds[0];
    figure_seconds[1] = row_seconds[0];
    figure_waits[1] = 1'b0;
    record_restart();
    start_run("full profile alone");
    void'(row_send(0, ONE_LANE_BUSY));
    row_launch();
    wait_handed(1, 100_000.0, "full profile alone");
    spi_read(PROFILE_CYCLES, cycles);
    spi_read(CONFLICT_CYCLES, conflicts);
    spi_read(PROFILE_CYCLES_MAX, largest);
    check_figures(1, 1, cycles, conflicts, largest, "full profile alone");
    note($sformatf("full profile alone: PROFILE_CYCLES %0d, CONFLICT_CYCLES %0d", cycles, conflicts));
    wait_record(1, 100_000.0);
    record_settle(20_000.0);
    check_row_output(0, 0, "full profile alone");
    check_record_size(1, "full profile alone");

    // The same profile with four one-beat profiles back to back and an open frame beat behind it. The
    // full profile finds both buffers idle, and the one-beat profiles behind it can wait for a buffer.
    figure_low[2] = figure_low[1];
    figure_seconds[2] = figure_seconds[1];
    figure_waits[2] = 1'b0;
    for (int i = 3; i <= FIGURE_PROFILES; i++) begin
      figure_low[i] = 1 + row_seconds[1];
      figure_seconds[i] = row_seconds[1];
      figure_waits[i] = i < FIGURE_PROFILES;
    end
    start_run("one-beat profiles");
    entry[2] = row_send(0, ONE_LANE_BUSY);
    for (int s = 1; s <= 5; s++) entry[s + 2] = row_send(s, PACE_WINDOW);
    row_launch();
    for (int i = 2; i <= FIGURE_PROFILES; i++) figure_taken[i] = entry_taken(entry[i]);
    figure_watch = 1'b1;
    fork
      watch_first_bins();
    join_none
    first = 1;
    start = $realtime;
    while (link_record.size() < BINS * 6) begin
      read_handed(handed_first);
      if (handed_first > first) begin
        spi_read(PROFILE_CYCLES, cycles);
        spi_read(CONFLICT_CYCLES, conflicts);
        spi_read(PROFILE_CYCLES_MAX, largest);
        read_handed(handed_last);
        check_figures(handed_first, handed_last, cycles, conflicts, largest, "one-beat profiles");
        span = $sformatf("profile %0d%s", handed_first,
                         handed_first == handed_last ? "" : $sformatf(" to %0d", handed_last));
        note($sformatf("%s handed over: PROFILE_CYCLES %0d, CONFLICT_CYCLES %0d, PROFILE_CYCLES_MAX %0d, ceilings %s",
                       span, cycles, conflicts, largest, figure_ceilings(handed_first, handed_last)));
        first = handed_last;
      end
      if ($realtime - start > 300_000.0)
        fail($sformatf("one-beat profiles: %0d bins on the link, 6 profiles expected", link_record.size()));
    end

    // RUN = 0 closes the frame beat with both buffers idle
    spi_write(CTRL, 0);
    wait_handed(FIGURE_PROFILES, 50_000.0, "open frame beat closed by RUN = 0");
    spi_read(PROFILE_CYCLES, cycles);
    spi_read(CONFLICT_CYCLES, conflicts);
    spi_read(PROFILE_CYCLES_MAX, largest);
    check_figures(FIGURE_PROFILES, FIGURE_PROFILES, cycles, conflicts, largest, "open frame beat closed by RUN = 0");
    figure_watch = 1'b0;
    note($sformatf("last profile: PROFILE_CYCLES %0d, CONFLICT_CYCLES %0d, PROFILE_CYCLES_MAX %0d", cycles,
                   conflicts, largest));
    note($sformatf("ceilings of profiles 1 to %0d: %s", FIGURE_PROFILES, figure_ceilings(1, FIGURE_PROFILES)));
    wait_record(FIGURE_PROFILES, 50_000.0);
    record_settle(20_000.0);
    check_row_output(0, 1, "one-beat profiles");
    for (int s = 1; s <= 5; s++) check_row_output(s, s + 1, "one-beat profiles");
    check_record_size(FIGURE_PROFILES, "one-beat profiles");
    expect_count(PROFILE_COUNT, FIGURE_PROFILES, "profile figures");
    expect_count(SHORT_COUNT, 5, "profile figures");
    expect_quiet_counters("profile figures");
  endtask

  // Four hundred beats back to back behind two busy profile buffers, which overrun the input buffer.
  // Profile 4, where given, is a frame beat with a point 4,000 lin_clk cycles after the last of them.
  task automatic row_overrun(input bit later_frame, output int last);
    row_full(0, 1);
    row_empty(1);
    row_empty(2);
    row_ramp(3, 400, 1);
    row_clear(4);
    row_add(4, 1000, NONE);
    void'(row_send(0, PACE_BEATS));
    void'(row_send(1, PACE_WINDOW));
    void'(row_send(2, PACE_WINDOW));
    last = row_send(3, PACE_WINDOW) + row_length[3] - 1;
    if (later_frame) begin
      row_idle(3999);
      void'(row_send(4, PACE_WINDOW));
    end
  endtask

  function automatic string stretches(input int runs);
    if (runs == 1) return "1 stretch";
    return $sformatf("%0d stretches", runs);
  endfunction

  task automatic check_overrun_output(input int profiles, output int kept, output int runs, input string what);
    for (int s = 0; s < 3; s++) begin
      row_model(s);
      check_row_output(s, s, what);
    end
    check_lossy_output(3, 3, kept, runs, what);
    note($sformatf("%s: %0d of 400 beats kept, lost in %s", what, kept, stretches(runs)));
    if (runs == 0) fail($sformatf("%s: no beat was lost, the input buffer must have overrun", what));
    if (profiles > 4) begin
      row_model(4);
      check_row_output(4, 4, what);
    end
    check_record_size(profiles, what);
  endtask

  // a dropped beat is counted and flagged when it is dropped
  task automatic run_drop_count();
    int last;
    int kept;
    int runs;
    realtime taken;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] peak;
    logic level;
    row_setup(1'b0, "drop count");
    spi_write(IRQ_ENABLE, IRQ_FIFO_OVERFLOW);
    record_restart();
    start_run("drop count");
    row_overrun(1'b0, last);
    row_launch();
    taken = entry_taken(last);

    // 20 us after the last beat, before RUN = 0
    #(taken + 20_000.0 - $realtime);
    spi_read(OVERFLOW_COUNT, count);
    spi_read(IRQ_STATUS, status);
    spi_read(FIFO_PEAK, peak);
    irq_settle();
    level = irq;
    note($sformatf("before RUN = 0: OVERFLOW_COUNT %0d, IRQ_STATUS %03h, FIFO_PEAK %0d, irq %b", count -
                   count_base[OVERFLOW_COUNT], status, peak, level));
    spi_write_at(taken + 40_000.0, CTRL, 0);
    wait_record(4, 100_000.0);
    record_settle(20_000.0);
    check_overrun_output(4, kept, runs, "drop count");

    if (count !== count_base[OVERFLOW_COUNT] + runs)
      fail($sformatf("drop count: OVERFLOW_COUNT read %0d 20 us after the last beat, before RUN = 0, with %0d beats lost in %s",
                     count - count_base[OVERFLOW_COUNT], 400 - kept, stretches(runs)));
    if ((status & IRQ_FIFO_OVERFLOW) == 0)
      fail($sformatf("drop count: IRQ_STATUS read %03h 20 us after the last beat, FIFO_OVERFLOW clear", status));
    if (level !== 1'b1) fail("drop count: irq was low 20 us after the last beat, with FIFO_OVERFLOW enabled");
    if (peak !== FIFO_DEPTH) fail($sformatf("drop count: FIFO_PEAK read %0d with beats lost, expected 256", peak));
    expect_count(OVERFLOW_COUNT, runs, "drop count after RUN = 0");
    expect_register(IRQ_STATUS, IRQ_FIFO_OVERFLOW, IRQ_FIFO_OVERFLOW, "drop count after RUN = 0");
    expect_irq_pin(1'b1, "drop count after RUN = 0");
    expect_count(PROFILE_COUNT, 4, "drop count");
    expect_count(SHORT_COUNT, 3, "drop count");
    spi_write(IRQ_ENABLE, 0);
  endtask

  // A full profile and no-peak profiles back to back, then a ramp. Each part has its own counts,
  // with which the ramp's last beat is the first that the input buffer drops.
  localparam int RESTART_SMALL = LANES == 1 ? 18 : 241;
  localparam int RESTART_SMALL_BEATS = LANES == 1 ? 20 : 1;
  localparam int RESTART_LAST_BEATS = LANES == 1 ? 120 : 35;

  // a profile that lost beats at its end is the damaged one
  task automatic run_drop_mark();
    int last;
    int kept;
    int runs;
    int profiles;
    realtime taken;
    realtime start;
    logic [31:0] damaged;
    logic [31:0] status;
    logic [31:0] handed;
    row_setup(1'b0, "drop mark");

    // profile 3 closed by a later frame beat, which stays open
    spi_write(IRQ_ENABLE, IRQ_DAMAGED_PROFILE);
    record_restart();
    start_run("closed by a frame");
    row_overrun(1'b1, last);
    row_launch();
    #(entry_taken(last) + 1000.0 - $realtime);
    wait_handed(4, 50_000.0, "closed by a frame");
    expect_count(DAMAGED_COUNT, 1, "profile 3 handed over");
    expect_register(IRQ_STATUS, IRQ_DAMAGED_PROFILE, IRQ_DAMAGED_PROFILE, "profile 3 handed over");
    expect_irq_pin(1'b1, "profile 3 handed over");
    spi_write(CTRL, 0);
    wait_handed(5, 50_000.0, "frame beat closed by RUN = 0");
    wait_record(5, 100_000.0);
    record_settle(20_000.0);
    check_overrun_output(5, kept, runs, "closed by a frame");
    expect_count(DAMAGED_COUNT, 1, "frame beat closed by RUN = 0");
    expect_count(PROFILE_COUNT, 5, "closed by a frame");

    // profile 3 closed by RUN = 0, with no later beat
    row_setup(1'b0, "closed by RUN = 0");
    spi_write(IRQ_ENABLE, IRQ_DAMAGED_PROFILE);
    record_restart();
    start_run("closed by RUN = 0");
    row_overrun(1'b0, last);
    row_launch();
    taken = entry_taken(last);
    spi_write_at(taken + 40_000.0, CTRL, 0);
    wait_handed(4, 50_000.0, "closed by RUN = 0");
    expect_count(DAMAGED_COUNT, 1, "profile 3 closed by RUN = 0");
    expect_register(IRQ_STATUS, IRQ_DAMAGED_PROFILE, IRQ_DAMAGED_PROFILE, "profile 3 closed by RUN = 0");
    expect_irq_pin(1'b1, "profile 3 closed by RUN = 0");
    wait_record(4, 100_000.0);
    record_settle(20_000.0);
    check_overrun_output(4, kept, runs, "closed by RUN = 0");
    expect_count(PROFILE_COUNT, 4, "closed by RUN = 0");
    spi_write(IRQ_ENABLE, 0);

    // a ramp that loses its last beat, closed by RUN = 0 with RUN = 1 right after it
    row_setup(1'b0, "restart after the stop");
    spi_write(IRQ_ENABLE, IRQ_DAMAGED_PROFILE);
    record_restart();
    start_run("restart after the stop");
    row_full(0, 1);
    row_clear(1);
    repeat (RESTART_SMALL_BEATS) row_add(1, NONE, NONE);
    row_ramp(2, RESTART_LAST_BEATS, 8);
    void'(row_send(0, PACE_BEATS));
    repeat (RESTART_SMALL) void'(row_send(1, PACE_WINDOW));
    last = row_send(2, PACE_WINDOW) + row_length[2] - 1;
    row_launch();
    #(entry_taken(last) + 200.0 - $realtime);
    expect_count(OVERFLOW_COUNT, 1, "last beat dropped");
    spi_write(CTRL, 0);
    spi_write(CTRL, RUN);

    // no damage shown before the last hand-over
    profiles = RESTART_SMALL + 2;
    start = $realtime;
    forever begin
      spi_read(DAMAGED_COUNT, damaged);
      spi_read(IRQ_STATUS, status);
      spi_read(PROFILE_COUNT, handed);
      if (handed >= count_base[PROFILE_COUNT] + profiles) break;
      if (damaged !== count_base[DAMAGED_COUNT] || (status & IRQ_DAMAGED_PROFILE) != 0)
        fail($sformatf("restart after the stop: DAMAGED_COUNT %0d, IRQ_STATUS %03h, %0d of %0d profiles handed over",
                       damaged - count_base[DAMAGED_COUNT], status, handed - count_base[PROFILE_COUNT], profiles));
      if ($realtime - start > profiles * 12_000.0)
        fail($sformatf("restart after the stop: %0d of %0d profiles handed over", handed - count_base[PROFILE_COUNT],
                       profiles));
    end
    expect_count(DAMAGED_COUNT, 1, "last profile handed over");
    expect_register(IRQ_STATUS, IRQ_DAMAGED_PROFILE, IRQ_DAMAGED_PROFILE, "last profile handed over");
    expect_irq_pin(1'b1, "last profile handed over");
    expect_count(OVERFLOW_COUNT, 1, "last profile handed over");
    spi_write(CTRL, 0);
    wait_drained(profiles, 100_000.0, "restart after the stop");
    wait_record(profiles, 100_000.0);
    record_settle(20_000.0);
    row_model(0);
    row_model(1);
    check_row_output(0, 0, "restart after the stop");
    for (int i = 1; i <= RESTART_SMALL; i++) check_row_output(1, i, "restart after the stop");
    check_lossy_output(2, profiles - 1, kept, runs, "restart after the stop");
    note($sformatf("restart after the stop: %0d of %0d beats kept", kept, row_length[2]));
    if (runs != 1 || kept == 0 || row_beat[SCRATCH][kept - 1] !== row_beat[2][kept - 1])
      fail($sformatf("restart after the stop: beats lost in %s, not at the end alone", stretches(runs)));
    check_record_size(profiles, "restart after the stop");
    expect_count(PROFILE_COUNT, profiles, "restart after the stop");
    expect_count(SHORT_COUNT, profiles - 1, "restart after the stop");
    expect_count(DAMAGED_COUNT, 1, "restart after the stop");
    expect_count(EXTRA_BEATS, 0, "restart after the stop");
    spi_write(IRQ_ENABLE, 0);
  endtask

  // a point in every cell of row cells 5 to 8, column c in row cell 5 + c % 4
  function automatic void row_everywhere(input int slot);
    int bin [2];
    row_clear(slot);
    for (int k = 0; k < BINS; k++) begin
      for (int lane = 0; lane < 2; lane++)
        bin[lane] = 256 * ((2 * k + lane) % 4) + ((2 * k + lane) / 4) % 256;
      row_add(slot, bin[0], bin[1]);
    end
  endfunction

  task automatic check_everywhere(input int slot);
    bit covered [NODES];
    int row;
    int column;
    foreach (covered[n]) covered[n] = 1'b0;
    for (int k = 0; k < row_length[slot]; k++)
      for (int lane = 0; lane < 2; lane++) begin
        row = int'(row_beat[slot][k][15 * lane +: 15]);
        column = 2 * k + lane;
        if (row != NO_PEAK) covered[64 * row_cell(row) + ((column >> 5) > 62 ? 62 : column >> 5)] = 1'b1;
      end
    for (int cy = 5; cy <= 8; cy++)
      for (int cx = 0; cx <= 62; cx++)
        if (!covered[64 * cy + cx]) fail($sformatf("bench: no point in the cell of node %0d", 64 * cy + cx));
  endtask

  // Seven small profiles and an open ramp queue behind a full profile, so that RUN = 0 leaves them
  // in the input buffer, where each waits about 10 us for a profile buffer. The ramp issues only
  // after profile 7 has a buffer, which profile 5 frees with its last bin.
  localparam int DRAIN_SMALL = 7;

  task automatic run_grid_drain();
    int last;
    int ramp;
    int node;
    int slots[$];
    logic [31:0] value;
    logic [15:0] original [BINS];
    bit differs;
    row_setup(1'b0, "grid drain");

    // backlog, and a node that the ramp's beat 40 needs
    row_full(0, 1);
    for (int s = 1; s <= DRAIN_SMALL; s++) row_ramp(s, 16, 60);
    ramp = DRAIN_SMALL + 1;
    row_ramp(ramp, 80, 12);
    for (int s = 0; s <= ramp; s++) begin
      row_model(s);
      slots.push_back(s);
    end
    for (int b = 0; b < BINS; b++) original[b] = row_bin[ramp][b];
    node = 64 * row_cell(int'(row_beat[ramp][40][14:0])) + 2 * 40 / 32;
    grid_v[node] = 1'b0;
    row_model(ramp);
    differs = 1'b0;
    for (int b = 0; b < BINS; b++) if (row_bin[ramp][b] != original[b]) differs = 1'b1;
    grid_v[node] = 1'b1;
    row_model(ramp);
    if (!differs) fail($sformatf("bench: node %0d changes no bin of the open ramp", node));

    record_restart();
    start_run("backlog at the stop");
    foreach (slots[i]) last = row_send(slots[i], i == 0 ? PACE_BEATS : PACE_WINDOW);
    last += row_length[ramp] - 1;
    row_launch();
    spi_write_at(entry_taken(last) + 200.0, CTRL, 0);

    // Refused while the backlog drains. A clear that started would show CLEAR_BUSY on the first read.
    spi_write(CTRL, GRID_CLEAR);
    expect_register(STATUS, STATUS_RUN, STATUS_RUN | CLEAR_BUSY | GRID_LOST, "GRID_CLEAR while the stop drains");
    expect_register(IRQ_STATUS, IRQ_GRID_REFUSED, IRQ_GRID_REFUSED, "GRID_CLEAR while the stop drains");
    spi_write(IRQ_STATUS, IRQ_GRID_REFUSED);
    spi_write(GRID_ADDR, node);
    grid_data_frame('{{7'b0, 1'b0, grid_z[node] ^ 20'h0_0400, grid_x[node] ^ 20'h0_0040}});
    expect_register(IRQ_STATUS, IRQ_GRID_REFUSED, IRQ_GRID_REFUSED, "GRID_DATA while the stop drains");
    expect_register(GRID_ADDR, node, 32'hFFFF_FFFF, "GRID_DATA while the stop drains");
    spi_read(STATUS, value);
    note($sformatf("backlog at the stop: %0d bins on the link after the grid writes", link_record.size()));
    if (link_record.size() >= BINS * (ramp - 2))
      fail("bench: the open ramp may have issued before STATUS was read");
    if ((value & STATUS_RUN) == 0)
      fail($sformatf("backlog at the stop: STATUS reads %08h after the grid writes, with the ramp in the input buffer",
                     value));

    // accepted once STATUS.RUN has cleared
    wait_drained(slots.size(), 200_000.0, "backlog at the stop");
    spi_write(IRQ_STATUS, IRQ_GRID_REFUSED);
    spi_write(CTRL, GRID_CLEAR);
    expect_register(STATUS, CLEAR_BUSY, STATUS_RUN | CLEAR_BUSY, "GRID_CLEAR after the drain");
    wait_status(CLEAR_BUSY, 0, 10, "grid clear after the drain");
    expect_register(STATUS, 0, GRID_LOST, "grid clear after the drain");
    expect_register(IRQ_STATUS, 0, IRQ_GRID_REFUSED, "GRID_CLEAR after the drain");
    foreach (grid_v[n]) grid_v[n] = 1'b0;

    wait_record(slots.size(), 200_000.0);
    record_settle(20_000.0);
    foreach (slots[i]) check_row_output(slots[i], i, "backlog at the stop");
    check_record_size(slots.size(), "backlog at the stop");
    expect_count(PROFILE_COUNT, slots.size(), "backlog at the stop");
    expect_count(SHORT_COUNT, slots.size() - 1, "backlog at the stop");
    expect_quiet_counters("backlog at the stop");

    // no node left valid
    row_everywhere(ramp + 1);
    check_everywhere(ramp + 1);
    row_model(ramp + 1);
    start_run("profile after the clear");
    last = row_send(ramp + 1, PACE_BEATS) + BINS - 1;
    row_launch();
    spi_write_at(entry_taken(last) + 2000.0, CTRL, 0);
    wait_record(slots.size() + 1, 100_000.0);
    record_settle(20_000.0);
    check_row_output(ramp + 1, slots.size(), "profile after the clear");
    check_record_size(slots.size() + 1, "profile after the clear");
    expect_count(PROFILE_COUNT, slots.size() + 1, "profile after the clear");
    expect_quiet_counters("profile after the clear");

    // a later run loads the grid again
    row_grid_ready = 1'b0;
  endtask

  // The register block counts each profile in a slot of its own from its first issue to its
  // hand-over, 16 slots in turn, so that after rst_n profile n takes slot n mod 16. Nineteen
  // identical short profiles, each closed by the next one's frame beat and read before the next one
  // is sent, pass through every slot and through slots 0 to 2 twice, and RUN = 0 closes the last.
  // Each reads exactly its second cycles. None waits for a profile buffer, so each reads at most 24
  // cycles above its beats and second cycles, and those closed by a frame beat read the same.
  localparam int SLOT_PROFILES = 19;
  localparam int SLOT_BEATS = 4;

  // Lane 1 peaks lie in row cell 12, which has no valid node, so that they add no point, and seven
  // row cells from lane 0, so that with two lanes each of their beats takes a second cycle.
  localparam logic [14:0] FAR_ROW = 15'(12 * 1024 + 100);

  function automatic void row_far(input int slot);
    row_clear(slot);
    for (int k = 0; k < SLOT_BEATS; k++) begin
      row_add(slot, 42 + k, NONE);
      if (k != 2) row_beat[slot][k][29:15] = FAR_ROW;
    end
  endfunction

  task automatic run_profile_slots();
    int low;
    int alike;
    int peak;
    logic [31:0] cycles;
    logic [31:0] conflicts;
    logic [31:0] largest;
    string what;
    string readings;
    int nodes[$];

    // rst_n, and the four nodes that the points need
    if (row_grid_ready) begin
      pulse_rst_n(200.0);
      #500;
    end else begin
      start_chip();
    end
    receive_mode = RX_IGNORE;
    pace_link = 1'b0;
    grid_clear();
    row_grid_nodes(nodes);
    nodes = '{64 * 5, 64 * 5 + 1, 64 * 6, 64 * 6 + 1};
    foreach (grid_v[n]) grid_v[n] = 1'b0;
    foreach (nodes[i]) grid_v[nodes[i]] = 1'b1;
    load_nodes(nodes);
    spi_write(X_ORIGIN, ROW_X_ORIGIN);
    spi_write(X_SCALE, ROW_X_SCALE);
    spi_write(BIN_SHIFT, ROW_BIN_SHIFT);
    foreach (count_base[i]) count_base[i] = 0;

    row_far(0);
    row_model(0);
    low = row_length[0] + row_seconds[0];
    if (LANES == 2 && row_seconds[0] != SLOT_BEATS - 1)
      fail($sformatf("bench: the slot profile has %0d second cycles with two lanes", row_seconds[0]));
    alike = -1;
    peak = 0;
    record_restart();
    start_run("profile slots");

    // profile p - 1 is handed over once the frame beat of profile p arrives
    for (int p = 0; p <= SLOT_PROFILES; p++) begin
      if (p < SLOT_PROFILES) begin
        void'(row_send(0, PACE_WINDOW));
        row_launch();
        wait_sent();
      end else begin
        spi_write(CTRL, 0);
      end
      if (p == 0) continue;
      what = $sformatf("profile %0d in slot %0d", p - 1, (p - 1) % 16);
      wait_handed(p, 20_000.0, what);
      spi_read(PROFILE_CYCLES, cycles);
      spi_read(CONFLICT_CYCLES, conflicts);
      spi_read(PROFILE_CYCLES_MAX, largest);
      expect_count(PROFILE_COUNT, p, what);
      readings = $sformatf("PROFILE_CYCLES %0d, CONFLICT_CYCLES %0d, PROFILE_CYCLES_MAX %0d", cycles, conflicts,
                           largest);
      if ($isunknown(conflicts) || conflicts != row_seconds[0])
        fail($sformatf("%s: %s, expected CONFLICT_CYCLES %0d", what, readings, row_seconds[0]));
      if ($isunknown(cycles) || cycles < low || cycles > low + 24)
        fail($sformatf("%s: %s, expected PROFILE_CYCLES %0d to %0d", what, readings, low, low + 24));
      if (p < SLOT_PROFILES) begin
        if (alike < 0) alike = int'(cycles);
        if (cycles != alike)
          fail($sformatf("%s: %s, expected PROFILE_CYCLES %0d as profile 0 read", what, readings, alike));
      end
      if (cycles > peak) peak = int'(cycles);
      if ($isunknown(largest) || largest != peak)
        fail($sformatf("%s: %s, expected PROFILE_CYCLES_MAX %0d", what, readings, peak));
    end
    note($sformatf("%0d profiles closed by a frame beat read PROFILE_CYCLES %0d, the last %0d, CONFLICT_CYCLES %0d",
                   SLOT_PROFILES - 1, alike, cycles, row_seconds[0]));

    wait_record(SLOT_PROFILES, 50_000.0);
    record_settle(20_000.0);
    for (int p = 0; p < SLOT_PROFILES; p++) check_row_output(0, p, "profile slots");
    check_record_size(SLOT_PROFILES, "profile slots");
    expect_count(SHORT_COUNT, SLOT_PROFILES, "profile slots");
    expect_quiet_counters("profile slots");

    // a later run loads the whole grid again
    row_grid_ready = 1'b0;
  endtask

  // one run, or several separated by commas that share the grid load
  task automatic run_row_list(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list.getc(i) != ",") continue;
      test_name = list.substr(start, i - 1);
      case (test_name)
        "queue_wait": run_queue_wait();
        "run_stop": run_run_stop();
        "profile_figures": run_profile_figures();
        "drop_count": run_drop_count();
        "drop_mark": run_drop_mark();
        "grid_drain": run_grid_drain();
        "profile_slots": run_profile_slots();
        default: fail("unknown run");
      endcase
      start = i + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tb_cru_chip";
      fail("no +test=NAME given");
    end
    case (test_name)
      "normal", "conflict", "nopeak", "framing", "workload", "backlog": run_case();
      "spi": run_spi();
      "tap": run_tap();
      "powerup": run_powerup();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      default: run_row_list(test_name);
    endcase
    pass();
  end

endmodule
