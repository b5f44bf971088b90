`timescale 1ns / 1ps

module tb_scan_capture;

  localparam int         CHAINS        = 16;
  localparam real        TCK_PERIOD    = 100.0;
  localparam real        STROBE_DELAY  = 5.0;
  localparam logic [3:0] IR_SCAN_MODE  = 4'b0010;
  localparam int         REPORTED      = 5;
  // Only the memories' read-data flops capture unknown bits, and they are 10.5% of the flops in
  // cru_chip and 9.1% in cru_chip_dual.
  localparam real        UNKNOWN_LIMIT = 0.11;
`ifdef CRU_DUAL
  localparam string      PART          = "cru_chip_dual";
`else
  localparam string      PART          = "cru_chip";
`endif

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

  typedef struct packed {
    logic [29:0] lin_data;
    logic        lin_valid;
    logic        lin_frame;
    logic        spi_sclk;
    logic        spi_cs_n;
    logic        spi_mosi;
  } capture_inputs_t;

  int                lengths [CHAINS];
  int                longest;
  int                seed;
  int                patterns;
  real               shift_period;
  real               capture_period;
  real               input_delay;
  real               clock_start;
  string             reference_out;
  string             reference_in;

  // pattern set
  logic [CHAINS-1:0] load_bits [][];
  capture_inputs_t   capture_inputs [];
  int                captures [];
  logic [1:0]        link_pulses [];

  // results
  string             unloaded [][CHAINS];
  string             expected [][CHAINS];
  int                shift_checked [CHAINS];
  int                shift_errors [CHAINS];
  int                hold_errors [CHAINS];
  int                missed_strobes;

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

  function automatic string path_plusarg(input string name);
    string path = "";
    if ($value$plusargs({name, "=%s"}, path) && path == "") begin
      $fatal(1, "+%s= names no file", name);
    end
    return path;
  endfunction

  function automatic string bit_text(input logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : "x";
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

  task automatic make_patterns();
    load_bits      = new[patterns + 1];
    capture_inputs = new[patterns];
    captures       = new[patterns];
    link_pulses    = new[patterns];
    for (int phase = 0; phase <= patterns; phase++) begin
      load_bits[phase] = new[longest];
      for (int index = 0; index < longest; index++) begin
        load_bits[phase][index] = CHAINS'($urandom());
      end
    end
    for (int pattern = 0; pattern < patterns; pattern++) begin
      capture_inputs[pattern] = capture_inputs_t'({$urandom(), $urandom()});
      captures[pattern]       = $urandom_range(2, 1);
      link_pulses[pattern]    = 2'($urandom());
    end

    // each clock twice in a row, so that paths from one capture to the next are run
    captures[0]    = 2;
    link_pulses[0] = 2'b00;
    if (patterns > 1) begin
      captures[1]    = 2;
      link_pulses[1] = 2'b11;
    end

    for (int pattern = 0; pattern < patterns; pattern++) begin
      string clocks = "";
      for (int cycle = 0; cycle < captures[pattern]; cycle++) begin
        clocks = {clocks, link_pulses[pattern][cycle] ? " lin_clk" : " clk"};
      end
      $display("pattern %0d: capture%s", pattern, clocks);
    end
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

  task automatic take_strobe();
    strobed      = lout_z;
    strobe_time  = $realtime;
    strobe_taken = 1'b1;
    moved        = '0;
    holding      = 1'b1;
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
      take_strobe();
    end
  end

  // Strobe step s of a phase sees, in a chain of length L, position L - s of the pattern captured
  // before the phase while s < L, and from then on the bit loaded s - L steps into this phase.
  task automatic sort_strobe(input int phase, input int step);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (step < lengths[chain]) begin
        if (phase > 0) begin
          unloaded[phase-1][chain] = {unloaded[phase-1][chain], bit_text(strobed[chain])};
        end
      end else begin
        shift_checked[chain]++;
        if (strobed[chain] !== load_bits[phase][step-lengths[chain]][chain]) begin
          shift_errors[chain]++;
          if (shift_errors[chain] <= REPORTED) begin
            $display("chain %0d: load %0d bit %0d read %b, shifted in %b", chain, phase, step - lengths[chain],
                     strobed[chain], load_bits[phase][step-lengths[chain]][chain]);
          end
        end
      end
    end
  endtask

  // Load phase n loads pattern n and unloads pattern n - 1, and the last phase only unloads. The
  // first bit of a load is applied before the first shift edge, so the longest chain loads in as
  // many cycles as it is long. That edge also moves the captured bit off the last position, so this
  // bit is strobed earlier, with the clocks stopped and test_mode high.
  task automatic shift_phase(input int phase);
    test_mode = 1'b1;
    #(shift_period / 2);
    if (phase > 0) begin
      take_strobe();
      sort_strobe(phase, 0);
    end
    lin_data[CHAINS-1:0] = load_bits[phase][0];
    #(shift_period / 2);

    for (int cycle = 0; cycle < longest; cycle++) begin
      strobe_due   = 1'b1;
      strobe_taken = 1'b0;
      clk          = 1'b1;
      lin_clk      = 1'b1;
      #(input_delay);
      if (cycle + 1 < longest) begin
        lin_data[CHAINS-1:0] = load_bits[phase][cycle+1];
      end
      #(shift_period / 2 - input_delay);
      clk     = 1'b0;
      lin_clk = 1'b0;
      #(shift_period / 2);
      if (strobe_taken) begin
        sort_strobe(phase, cycle + 1);
      end else begin
        missed_strobes++;
        if (missed_strobes <= REPORTED) begin
          $display("load %0d cycle %0d: lout_z not strobed within the cycle", phase, cycle);
        end
      end
    end
    end_hold();
  endtask

  task automatic capture(input int pattern);
    test_mode = 1'b0;
    {lin_data, lin_valid, lin_frame, spi_sclk, spi_cs_n, spi_mosi} = capture_inputs[pattern];
    #(shift_period);
    for (int cycle = 0; cycle < captures[pattern]; cycle++) begin
      if (link_pulses[pattern][cycle]) begin
        lin_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #(capture_period / 2);
      clk     = 1'b0;
      lin_clk = 1'b0;
      #(capture_period / 2);
    end
  endtask

  // Reference file: lines starting with # are comments. The header lines "part NAME", "seed N",
  // "patterns N" and "chains N" come first, then one line "PATTERN CHAIN LENGTH BITS" for every
  // pattern and chain. BITS holds 0, 1 or x for every position in unload order, from position
  // LENGTH down to position 1.
  task automatic write_reference(input string path);
    int file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "cannot write %s", path);
    end
    $fdisplay(file, "# scan capture reference");
    $fdisplay(file, "# pattern chain length bits, from the last position to position 1");
    $fdisplay(file, "part %s", PART);
    $fdisplay(file, "seed %0d", seed);
    $fdisplay(file, "patterns %0d", patterns);
    $fdisplay(file, "chains %0d", CHAINS);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fdisplay(file, "%0d %0d %0d %s", pattern, chain, lengths[chain], unloaded[pattern][chain]);
      end
    end
    $fclose(file);
  endtask

  task automatic read_reference(input string path);
    int    file;
    int    number = 0;
    string line;
    string key;
    string text;
    string part_read = "";
    int    seed_read = -1;
    int    patterns_read = -1;
    int    chains_read = -1;
    int    lines_read = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    expected = new[patterns];
    while ($fgets(line, file) > 0) begin
      int pattern;
      int chain;
      int length;
      number++;
      if ($sscanf(line, "%s", key) != 1 || key.substr(0, 0) == "#") begin
        continue;
      end
      if (key == "part" || key == "seed" || key == "patterns" || key == "chains") begin
        int value;
        if (key == "part") begin
          if ($sscanf(line, "%s %s", key, part_read) != 2) begin
            $fatal(1, "%s line %0d: malformed", path, number);
          end
          continue;
        end
        if ($sscanf(line, "%s %d", key, value) != 2) begin
          $fatal(1, "%s line %0d: malformed", path, number);
        end
        case (key)
          "seed":     seed_read = value;
          "patterns": patterns_read = value;
          default:    chains_read = value;
        endcase
        continue;
      end
      if (part_read == "" || seed_read < 0 || patterns_read < 0 || chains_read < 0) begin
        $fatal(1, "%s line %0d: bits before the header is complete", path, number);
      end
      if (part_read != PART || seed_read != seed || patterns_read != patterns || chains_read != CHAINS) begin
        $fatal(1, "%s is for %s, seed %0d, %0d patterns and %0d chains, this run for %s, seed %0d, %0d patterns",
               path, part_read, seed_read, patterns_read, chains_read, PART, seed, patterns);
      end
      if ($sscanf(line, "%d %d %d %s", pattern, chain, length, text) != 4) begin
        $fatal(1, "%s line %0d: malformed", path, number);
      end
      if (pattern < 0 || pattern >= patterns || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "%s line %0d: pattern %0d chain %0d out of range", path, number, pattern, chain);
      end
      if (length != lengths[chain] || text.len() != length) begin
        $fatal(1, "%s line %0d: chain %0d of length %0d with %0d bits, where this run's chain is %0d long", path,
               number, chain, length, text.len(), lengths[chain]);
      end
      for (int index = 0; index < text.len(); index++) begin
        if (text[index] != "0" && text[index] != "1" && text[index] != "x") begin
          $fatal(1, "%s line %0d: bit %0d is %s", path, number, index, text.substr(index, index));
        end
      end
      if (expected[pattern][chain] != "") begin
        $fatal(1, "%s line %0d: pattern %0d chain %0d given twice", path, number, pattern, chain);
      end
      expected[pattern][chain] = text;
      lines_read++;
    end
    $fclose(file);

    if (lines_read != patterns * CHAINS) begin
      $fatal(1, "%s holds %0d of %0d pattern and chain lines", path, lines_read, patterns * CHAINS);
    end
  endtask

  function automatic int reference_problems();
    int problems = 0;
    int defined_total = 0;
    int unknown_total = 0;
    real fraction;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int defined = 0;
      int unknown = 0;
      for (int pattern = 0; pattern < patterns; pattern++) begin
        for (int index = 0; index < unloaded[pattern][chain].len(); index++) begin
          if (unloaded[pattern][chain][index] == "x") begin
            unknown++;
          end else begin
            defined++;
          end
        end
      end
      $display("chain %0d: %0d defined, %0d unknown", chain, defined, unknown);
      if (defined == 0) begin
        $display("chain %0d: no defined bit in the reference", chain);
        problems++;
      end
      defined_total += defined;
      unknown_total += unknown;
    end
    fraction = real'(unknown_total) / real'(defined_total + unknown_total);
    $display("reference: %0d defined, %0d unknown bits (%0.2f%%, limit %0.2f%%)", defined_total, unknown_total,
             100.0 * fraction, 100.0 * UNKNOWN_LIMIT);
    if (fraction > UNKNOWN_LIMIT) begin
      $display("reference: more unknown bits than the limit");
      problems++;
    end
    return problems;
  endfunction

  function automatic int compare_problems();
    int problems = 0;
    int reported = 0;
    int mismatch_total = 0;
    int masked_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int matched = 0;
      int masked = 0;
      int mismatched = 0;
      for (int pattern = 0; pattern < patterns; pattern++) begin
        for (int index = 0; index < expected[pattern][chain].len(); index++) begin
          if (expected[pattern][chain][index] == "x") begin
            masked++;
          end else if (unloaded[pattern][chain][index] == expected[pattern][chain][index]) begin
            matched++;
          end else begin
            mismatched++;
            if (reported < REPORTED * 2) begin
              reported++;
              $display("pattern %0d chain %0d position %0d: read %s, reference %s", pattern, chain,
                       lengths[chain] - index, unloaded[pattern][chain].substr(index, index),
                       expected[pattern][chain].substr(index, index));
            end
          end
        end
      end
      $display("chain %0d: %0d matched, %0d masked, %0d mismatched", chain, matched, masked, mismatched);
      mismatch_total += mismatched;
      masked_total   += masked;
      if (mismatched > 0) begin
        problems++;
      end
    end
    $display("compare: %0d mismatched, %0d masked", mismatch_total, masked_total);
    return problems;
  endfunction

  initial begin
    int failed;

    // pins at power-up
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
    test_mode    = 1'b0;
    strobe_due   = 1'b0;
    strobe_taken = 1'b0;
    holding      = 1'b0;

    // plusargs
    seed           = int_plusarg("seed", 1);
    patterns       = int_plusarg("patterns", 4);
    shift_period   = real_plusarg("shift_period_ns", 40.0);
    capture_period = real_plusarg("capture_period_ns", 20.0);
    input_delay    = real_plusarg("input_delay_ns", 1.0);
    clock_start    = real_plusarg("clock_start_ns", 50.0);
    reference_out  = path_plusarg("capture_reference_out");
    reference_in   = path_plusarg("capture_reference_in");
    if (patterns < 1 || seed < 0 || shift_period <= 0.0 || capture_period <= 0.0 || input_delay < 0.0 ||
        input_delay >= shift_period / 2 || clock_start < 0.0) begin
      $fatal(1, "out of range: %0d patterns, seed %0d, periods %0.3f and %0.3f, input delay %0.3f, clock start %0.3f",
             patterns, seed, shift_period, capture_period, input_delay, clock_start);
    end
    if ((reference_out == "") == (reference_in == "")) begin
      $fatal(1, "give exactly one of +capture_reference_out=FILE and +capture_reference_in=FILE");
    end

    void'($urandom(seed));
    read_lengths();
    make_patterns();
    unloaded = new[patterns];
    if (reference_in != "") begin
      read_reference(reference_in);
    end

    #(clock_start);
    load_scan_mode();

    // load, capture and unload
    for (int phase = 0; phase <= patterns; phase++) begin
      shift_phase(phase);
      if (phase < patterns) begin
        capture(phase);
      end
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shift_errors[chain] > 0 || hold_errors[chain] > 0) begin
        $display("chain %0d: %0d of %0d load bits wrong, %0d strobes not held", chain, shift_errors[chain],
                 shift_checked[chain], hold_errors[chain]);
        failed++;
      end
    end
    if (missed_strobes > 0) begin
      $display("%0d shift cycles without a strobe of lout_z", missed_strobes);
      failed++;
    end
    if (reference_out != "") begin
      failed += reference_problems();
      write_reference(reference_out);
    end else begin
      failed += compare_problems();
    end

    if (failed > 0) begin
      $error("scan capture failed");
      $display("CAPTURE FAIL");
    end else begin
      $display("CAPTURE PASS");
    end
    $finish;
  end

endmodule
