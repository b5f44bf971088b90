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
  localparam logic [31:0] IDCODE_VALUE = 32'h10C5_A001;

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

  cru_chip dut (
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

  // the chip is built with one lane, which the bench cannot read from it
  localparam int LANES = 1;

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
    int difference;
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
      if (LANES == 1) begin
        profile_conflicts[slot]++;
      end else if (row[0] != NO_PEAK && row[1] != NO_PEAK) begin
        difference = row_cell(row[1]) - row_cell(row[0]);
        if (difference < 0) difference = -difference;
        if (difference >= 3 && difference % 4 != 2) profile_conflicts[slot]++;
      end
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

  // narrow profiles keep every peak in row cell 4, wide ones use the whole grid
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
  localparam int PACE_BEATS = 7;
  localparam int PACE_WINDOW = 10;
  logic [31:0] send_queue[$];
  int unsigned sent_beats = 0;
  bit pace_link = 1'b1;

  // While pace_link is set, a beat waits until it would be at most the seventh valid beat in ten
  // lin_clk cycles, the rate one lane drains. Case files are driven line by line, as written.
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
    path = {"tests/cases/", test_name, "/", name};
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

    // The old traffic stops three cycles before the release, so that pacing lets the frame beat out
    // on the first lin_clk edge after it.
    @(posedge lin_clk_drive);
    #1;
    send_queue.delete();
    repeat (PACE_WINDOW - PACE_BEATS) @(posedge lin_clk_drive);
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
      default: fail("unknown run");
    endcase
    pass();
  end

endmodule
