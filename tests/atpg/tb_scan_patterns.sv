`timescale 1ns / 1ps

module tb_scan_patterns;

  localparam int  CHAINS       = 16;
  localparam real TCK_PERIOD   = 100.0;
  localparam real STROBE_DELAY = 5.0;
  localparam int  REPORTED     = 10;
  localparam int  CAPTURE_PINS = 35;
  localparam int  OUTPUT_PINS  = 22;
  localparam int  KIND_CHAIN   = 0;
  localparam int  KIND_CLK     = 1;
  localparam int  KIND_LIN_CLK = 2;
`ifdef CRU_DUAL
  localparam string PART = "cru_chip_dual";
`else
  localparam string PART = "cru_chip";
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

  // pins that a capture line may set, and outputs that it may strobe
  wire  [OUTPUT_PINS-1:0] output_pins = {irq, jtag_tdo, spi_miso, lout_frame, lout_valid, lout_clk, lout_z};
  int                     capture_index [string];
  int                     output_index [string];
  string                  output_names [OUTPUT_PINS];

  // pattern file
  string             pattern_path;
  string             file_lines [$];
  int                line_number;
  int                lengths [CHAINS];
  int                longest;
  logic [2:0]        setup_bits [$];
  int                capture_inputs [$];
  int                capture_outputs [$];
  int                patterns;
  int                kinds [];
  logic [CHAINS-1:0] load_steps [][];
  string             capture_values [];
  string             capture_expected [];
  string             unload_expected [][CHAINS];
  int                capture_lines [];
  int                unload_lines [][CHAINS];

  // run settings
  real               shift_period;
  real               capture_period;
  real               input_delay;
  real               clock_start;
  int                power_pattern;
  string             record_path;
  string             fault_path;
  string             vcd_file;
  logic              recording;

  // results
  string             recorded_unload [][CHAINS];
  string             recorded_capture [];
  int                compared [CHAINS];
  int                masked [CHAINS];
  int                mismatched [CHAINS];
  int                unknown [CHAINS];
  int                outputs_compared;
  int                outputs_masked;
  int                outputs_mismatched;
  int                outputs_unknown;
  int                hold_errors [CHAINS];
  int                missed_strobes;
  int                reported;
  int                failures_noted;
  string             first_failure;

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

  function automatic byte bit_char(input logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : "x";
  endfunction

  task automatic name_pins();
    for (int index = 0; index < 30; index++) begin
      capture_index[$sformatf("lin_data[%0d]", index)] = index;
    end
    capture_index["lin_valid"] = 30;
    capture_index["lin_frame"] = 31;
    capture_index["spi_sclk"]  = 32;
    capture_index["spi_cs_n"]  = 33;
    capture_index["spi_mosi"]  = 34;
    for (int index = 0; index < 16; index++) begin
      output_names[index] = $sformatf("lout_z[%0d]", index);
    end
    output_names[16] = "lout_clk";
    output_names[17] = "lout_valid";
    output_names[18] = "lout_frame";
    output_names[19] = "spi_miso";
    output_names[20] = "jtag_tdo";
    output_names[21] = "irq";
    foreach (output_names[index]) begin
      output_index[output_names[index]] = index;
    end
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

  // strict reading of the pattern and fault files
  function automatic void refuse(input string path, input int number, input string why);
    $fatal(1, "%s line %0d: %s", path, number, why);
  endfunction

  function automatic void split(input string path, input int number, input string line, ref string words[$]);
    int start = 0;
    words.delete();
    for (int index = 0; index <= line.len(); index++) begin
      if (index == line.len() || line[index] == " ") begin
        if (index == start) begin
          refuse(path, number, "empty field");
        end
        words.push_back(line.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  function automatic int whole_number(input string path, input int number, input string text);
    if (text.len() == 0 || text.len() > 9) begin
      refuse(path, number, {"not a number: ", text});
    end
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] < "0" || text[index] > "9") begin
        refuse(path, number, {"not a number: ", text});
      end
    end
    return text.atoi();
  endfunction

  function automatic void check_bits(input string path, input int number, input string text, input int length,
                                     input logic masks);
    if (text.len() != length) begin
      refuse(path, number, $sformatf("%0d characters where %0d are expected", text.len(), length));
    end
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] != "0" && text[index] != "1" && !(masks && text[index] == "x")) begin
        refuse(path, number, $sformatf("character %0d is '%s'", index + 1, text.substr(index, index)));
      end
    end
  endfunction

  // the next line that is neither blank nor a comment; 0 at the end of the file
  function automatic int next_words(input int file, ref string words[$]);
    string line;
    while ($fgets(line, file) > 0) begin
      while (line.len() > 0 && line[line.len()-1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      file_lines.push_back(line);
      line_number = file_lines.size();
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      split(pattern_path, line_number, line, words);
      return 1;
    end
    line_number = file_lines.size() + 1;
    return 0;
  endfunction

  function automatic void expect_line(input int file, ref string words[$], input string key, input int fields);
    if (!next_words(file, words)) begin
      refuse(pattern_path, line_number, {"the file ends where '", key, "' is expected"});
    end
    if (words[0] != key) begin
      refuse(pattern_path, line_number, {"'", words[0], "' where '", key, "' is expected"});
    end
    if (fields > 0 && words.size() != fields) begin
      refuse(pattern_path, line_number, $sformatf("%0d fields where '%s' takes %0d", words.size(), key, fields));
    end
  endfunction

  task automatic read_patterns();
    int    file;
    string words [$];
    int    seen [string];

    file = $fopen(pattern_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", pattern_path);
    end

    // header
    expect_line(file, words, "part", 2);
    if (words[1] != PART) begin
      refuse(pattern_path, line_number, {"patterns for ", words[1], ", this run is ", PART});
    end
    expect_line(file, words, "chains", 2);
    if (whole_number(pattern_path, line_number, words[1]) != CHAINS) begin
      refuse(pattern_path, line_number, $sformatf("%s chains, the part has %0d", words[1], CHAINS));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_line(file, words, "chain", 5);
      if (words[1] != $sformatf("%0d", chain)) begin
        refuse(pattern_path, line_number, $sformatf("chain %s where chain %0d is expected", words[1], chain));
      end
      if (words[2] != $sformatf("lin_data[%0d]", chain) || words[3] != $sformatf("lout_z[%0d]", chain)) begin
        refuse(pattern_path, line_number, {"chain from ", words[2], " to ", words[3], " is not in the definition"});
      end
      if (whole_number(pattern_path, line_number, words[4]) != lengths[chain]) begin
        refuse(pattern_path, line_number, $sformatf("chain %0d of length %s, the netlist's is %0d long", chain,
                                                    words[4], lengths[chain]));
      end
    end

    // scan-mode entry
    if (!next_words(file, words)) begin
      refuse(pattern_path, line_number, "the file ends where 'setup' is expected");
    end
    while (words[0] == "setup") begin
      logic [2:0] step;
      if (words.size() != 4) begin
        refuse(pattern_path, line_number, "'setup' takes three values");
      end
      for (int index = 1; index <= 3; index++) begin
        check_bits(pattern_path, line_number, words[index], 1, 1'b0);
        step[3-index] = words[index] == "1";
      end
      setup_bits.push_back(step);
      if (!next_words(file, words)) begin
        refuse(pattern_path, line_number, "the file ends where 'inputs' is expected");
      end
    end
    if (setup_bits.size() == 0) begin
      refuse(pattern_path, line_number, "no 'setup' line");
    end

    // capture pins
    if (words[0] != "inputs" || words.size() < 2) begin
      refuse(pattern_path, line_number, "'inputs' with at least one pin is expected");
    end
    for (int index = 1; index < words.size(); index++) begin
      if (!capture_index.exists(words[index])) begin
        refuse(pattern_path, line_number, {words[index], " is not an input that a capture may set"});
      end
      if (seen.exists(words[index])) begin
        refuse(pattern_path, line_number, {words[index], " is given twice"});
      end
      seen[words[index]] = 1;
      capture_inputs.push_back(capture_index[words[index]]);
    end
    expect_line(file, words, "outputs", 0);
    if (words.size() < 2) begin
      refuse(pattern_path, line_number, "'outputs' with at least one pin is expected");
    end
    for (int index = 1; index < words.size(); index++) begin
      if (!output_index.exists(words[index])) begin
        refuse(pattern_path, line_number, {words[index], " is not an output of the part"});
      end
      if (seen.exists(words[index])) begin
        refuse(pattern_path, line_number, {words[index], " is given twice"});
      end
      seen[words[index]] = 1;
      capture_outputs.push_back(output_index[words[index]]);
    end

    // patterns
    expect_line(file, words, "patterns", 2);
    patterns = whole_number(pattern_path, line_number, words[1]);
    if (patterns < 1) begin
      refuse(pattern_path, line_number, "no patterns");
    end
    kinds            = new[patterns];
    load_steps       = new[patterns];
    capture_values   = new[patterns];
    capture_expected = new[patterns];
    unload_expected  = new[patterns];
    capture_lines    = new[patterns];
    unload_lines     = new[patterns];

    for (int pattern = 0; pattern < patterns; pattern++) begin
      string loads [CHAINS];

      expect_line(file, words, "pattern", 3);
      if (words[1] != $sformatf("%0d", pattern)) begin
        refuse(pattern_path, line_number, $sformatf("pattern %s where pattern %0d is expected", words[1], pattern));
      end
      case (words[2])
        "chain":   kinds[pattern] = KIND_CHAIN;
        "clk":     kinds[pattern] = KIND_CLK;
        "lin_clk": kinds[pattern] = KIND_LIN_CLK;
        default:   refuse(pattern_path, line_number, {"pattern kind ", words[2], " is not chain, clk or lin_clk"});
      endcase

      for (int chain = 0; chain < CHAINS; chain++) begin
        expect_line(file, words, "load", 3);
        if (words[1] != $sformatf("%0d", chain)) begin
          refuse(pattern_path, line_number, $sformatf("load of chain %s where chain %0d is expected", words[1], chain));
        end
        check_bits(pattern_path, line_number, words[2], lengths[chain], 1'b0);
        loads[chain] = words[2];
      end

      // Position p of a chain of length L takes the bit applied in load step longest - p, and the
      // steps before longest - L are filler.
      load_steps[pattern] = new[longest];
      for (int step = 0; step < longest; step++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int position = longest - step;
          load_steps[pattern][step][chain] = position <= lengths[chain] && loads[chain][position-1] == "1";
        end
      end

      capture_lines[pattern] = -1;
      if (kinds[pattern] != KIND_CHAIN) begin
        expect_line(file, words, "capture", 3);
        check_bits(pattern_path, line_number, words[1], capture_inputs.size(), 1'b0);
        check_bits(pattern_path, line_number, words[2], capture_outputs.size(), 1'b1);
        capture_values[pattern]   = words[1];
        capture_expected[pattern] = words[2];
        capture_lines[pattern]    = line_number - 1;
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        expect_line(file, words, "unload", 3);
        if (words[1] != $sformatf("%0d", chain)) begin
          refuse(pattern_path, line_number, $sformatf("unload of chain %s where chain %0d is expected", words[1],
                                                      chain));
        end
        check_bits(pattern_path, line_number, words[2], lengths[chain], 1'b1);
        unload_expected[pattern][chain] = words[2];
        unload_lines[pattern][chain]    = line_number - 1;
      end
      expect_line(file, words, "end", 1);
    end

    if (next_words(file, words)) begin
      refuse(pattern_path, line_number, $sformatf("'%s' after the last of %0d patterns", words[0], patterns));
    end
    $fclose(file);
    $display("%s: %0d patterns, %0d setup cycles, %0d capture inputs, %0d capture outputs", pattern_path, patterns,
             setup_bits.size(), capture_inputs.size(), capture_outputs.size());
  endtask

  // pins
  task automatic entry_pins();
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
    jtag_tms    = 1'b0;
    jtag_tdi    = 1'b0;
    jtag_trst_n = 1'b0;
    test_mode   = 1'b0;
  endtask

  task automatic enter_scan_mode();
    foreach (setup_bits[step]) begin
      {jtag_trst_n, jtag_tms, jtag_tdi} = setup_bits[step];
      #(TCK_PERIOD / 2);
      jtag_tck = 1'b1;
      #(TCK_PERIOD / 2);
      jtag_tck = 1'b0;
    end
    jtag_tms = 1'b0;
    jtag_tdi = 1'b0;
  endtask

  // pins that the inputs line does not name keep their values of scan-mode entry
  task automatic apply_capture_inputs(input int pattern);
    logic [CAPTURE_PINS-1:0] pins = '0;
    pins[33] = 1'b1;
    foreach (capture_inputs[index]) begin
      pins[capture_inputs[index]] = capture_values[pattern][index] == "1";
    end
    {spi_mosi, spi_cs_n, spi_sclk, lin_frame, lin_valid, lin_data} = pins;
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

  // comparison
  task automatic note_failure(input string text);
    if (failures_noted == 0) begin
      first_failure = text;
    end
    failures_noted++;
    if (fault_path == "" && reported < REPORTED) begin
      reported++;
      $display("%s", text);
    end
  endtask

  task automatic compare_unload(input int pattern, input int chain, input int position, input logic value,
                                input logic taken);
    byte expected;
    if (recording) begin
      recorded_unload[pattern][chain].putc(position - 1, taken ? bit_char(value) : "x");
      if (kinds[pattern] != KIND_CHAIN) begin
        return;
      end
      expected = load_steps[pattern][longest-position][chain] ? "1" : "0";
    end else begin
      expected = unload_expected[pattern][chain][position-1];
    end
    if (expected == "x") begin
      masked[chain]++;
      return;
    end
    compared[chain]++;
    if (taken && value === 1'b0 && expected == "0" || taken && value === 1'b1 && expected == "1") begin
      return;
    end
    if (!taken || (value !== 1'b0 && value !== 1'b1)) begin
      unknown[chain]++;
    end else begin
      mismatched[chain]++;
    end
    note_failure($sformatf("pattern %0d chain %0d position %0d: read %s, expected %s", pattern, chain, position,
                           taken ? bit_text(value) : "nothing", $sformatf("%c", expected)));
  endtask

  // Strobe step s of an unload sees position L - s of a chain of length L while s < L.
  task automatic sort_strobe(input int pattern, input int step, input logic taken);
    if (pattern < 0) begin
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (step < lengths[chain]) begin
        compare_unload(pattern, chain, lengths[chain] - step, strobed[chain], taken);
      end
    end
  endtask

  task automatic strobe_outputs(input int pattern);
    logic [OUTPUT_PINS-1:0] values = output_pins;
    foreach (capture_outputs[index]) begin
      logic value;
      byte  expected;
      value = values[capture_outputs[index]];
      if (recording) begin
        recorded_capture[pattern].putc(index, bit_char(value));
        continue;
      end
      expected = capture_expected[pattern][index];
      if (expected == "x") begin
        outputs_masked++;
        continue;
      end
      outputs_compared++;
      if (value === 1'b0 && expected == "0" || value === 1'b1 && expected == "1") begin
        continue;
      end
      if (value !== 1'b0 && value !== 1'b1) begin
        outputs_unknown++;
      end else begin
        outputs_mismatched++;
      end
      note_failure($sformatf("pattern %0d output %s: read %s, expected %s", pattern,
                             output_names[capture_outputs[index]], bit_text(value), $sformatf("%c", expected)));
    end
  endtask

  // shift and capture
  function automatic logic [CHAINS-1:0] load_bits(input int pattern, input int step);
    return pattern < 0 ? '0 : load_steps[pattern][step];
  endfunction

  // A load phase loads one pattern and unloads the one before it. The first bit of a load is
  // applied before the first shift edge, so the longest chain loads in as many cycles as it is
  // long. That edge also moves the captured bit off the last position, so this bit is strobed
  // earlier, with the clocks stopped and test_mode high.
  task automatic shift_phase(input int load_pattern, input int unload_pattern);
    test_mode = 1'b1;
    #(shift_period / 2);
    take_strobe();
    sort_strobe(unload_pattern, 0, 1'b1);
    lin_data[CHAINS-1:0] = load_bits(load_pattern, 0);
    #(shift_period / 2);

    for (int cycle = 0; cycle < longest; cycle++) begin
      strobe_due   = 1'b1;
      strobe_taken = 1'b0;
      clk          = 1'b1;
      lin_clk      = 1'b1;
      #(input_delay);
      if (cycle + 1 < longest) begin
        lin_data[CHAINS-1:0] = load_bits(load_pattern, cycle + 1);
      end
      #(shift_period / 2 - input_delay);
      clk     = 1'b0;
      lin_clk = 1'b0;
      #(shift_period / 2);
      if (!strobe_taken) begin
        missed_strobes++;
        if (fault_path == "" && missed_strobes <= REPORTED) begin
          $display("pattern %0d load cycle %0d: lout_z not strobed within the cycle", load_pattern, cycle);
        end
      end
      sort_strobe(unload_pattern, cycle + 1, strobe_taken);
    end
    end_hold();
  endtask

  task automatic capture(input int pattern);
    realtime start;
    test_mode = 1'b0;
    apply_capture_inputs(pattern);
    start = $realtime;
    #(shift_period);
    strobe_outputs(pattern);
    start = $realtime;
    if (kinds[pattern] == KIND_CLK) begin
      clk = 1'b1;
    end else begin
      lin_clk = 1'b1;
    end
    #(capture_period / 2);
    clk     = 1'b0;
    lin_clk = 1'b0;
    #(capture_period / 2);
    if (pattern == power_pattern) begin
      $display("POWER WINDOW %0.3f %0.3f ns capture of pattern %0d", start, $realtime, pattern);
    end
  endtask

  // Patterns in the given order, each load overlapping the unload of the one before. With
  // stop_at_failure the run ends after the first unload that holds a failure.
  task automatic apply_patterns(ref int order[$], input logic stop_at_failure, output int applied);
    applied = 0;
    for (int index = 0; index <= order.size(); index++) begin
      int load_pattern;
      int unload_pattern;
      load_pattern   = index < order.size() ? order[index] : -1;
      unload_pattern = index > 0 ? order[index-1] : -1;
      shift_phase(load_pattern, unload_pattern);
      applied = index;
      if (stop_at_failure && failures() > 0) begin
        return;
      end
      if (load_pattern >= 0 && kinds[load_pattern] != KIND_CHAIN) begin
        capture(load_pattern);
      end
    end
  endtask

  task automatic clear_results();
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]    = 0;
      masked[chain]      = 0;
      mismatched[chain]  = 0;
      unknown[chain]     = 0;
      hold_errors[chain] = 0;
    end
    outputs_compared   = 0;
    outputs_masked     = 0;
    outputs_mismatched = 0;
    outputs_unknown    = 0;
    missed_strobes     = 0;
    reported           = 0;
    failures_noted     = 0;
    first_failure      = "";
  endtask

  function automatic int failures();
    int total = outputs_mismatched + outputs_unknown;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += mismatched[chain] + unknown[chain] + hold_errors[chain];
    end
    return total;
  endfunction

  function automatic int unknowns();
    int total = outputs_unknown;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += unknown[chain];
    end
    return total;
  endfunction

  // record mode
  task automatic write_record();
    int file = $fopen(record_path, "w");
    if (file == 0) begin
      $fatal(1, "cannot write %s", record_path);
    end
    for (int pattern = 0; pattern < patterns; pattern++) begin
      if (capture_lines[pattern] >= 0) begin
        file_lines[capture_lines[pattern]] = {"capture ", capture_values[pattern], " ", recorded_capture[pattern]};
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        file_lines[unload_lines[pattern][chain]] = $sformatf("unload %0d %s", chain, recorded_unload[pattern][chain]);
      end
    end
    foreach (file_lines[index]) begin
      $fdisplay(file, "%s", file_lines[index]);
    end
    $fclose(file);
  endtask

  // replay, with record mode
  task automatic replay();
    int    first;
    int    count;
    int    order [$];
    int    applied;
    int    failed;
    real   window_start;
    int    total_compared = 0;
    int    total_masked = 0;
    int    total_mismatched = 0;
    int    total_unknown = 0;
    int    total_hold = 0;

    first = int_plusarg("first", 0);
    count = int_plusarg("count", patterns - first);
    if (first < 0 || count < 1 || first + count > patterns) begin
      $fatal(1, "+first=%0d +count=%0d is outside the %0d patterns", first, count, patterns);
    end
    if (recording && (first != 0 || count != patterns)) begin
      $fatal(1, "a record takes every pattern");
    end
    if (power_pattern >= 0 && (power_pattern < first || power_pattern >= first + count ||
                               kinds[power_pattern] == KIND_CHAIN)) begin
      $fatal(1, "+power_pattern=%0d is not a capture among the patterns replayed", power_pattern);
    end
    for (int pattern = first; pattern < first + count; pattern++) begin
      order.push_back(pattern);
    end
    if (recording) begin
      recorded_unload  = new[patterns];
      recorded_capture = new[patterns];
      for (int pattern = 0; pattern < patterns; pattern++) begin
        recorded_capture[pattern] = capture_expected[pattern];
        for (int chain = 0; chain < CHAINS; chain++) begin
          recorded_unload[pattern][chain] = unload_expected[pattern][chain];
        end
      end
    end

    #(clock_start);
    enter_scan_mode();
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
    end
    window_start = $realtime;
    clear_results();
    apply_patterns(order, 1'b0, applied);
    $display("POWER WINDOW %0.3f %0.3f ns replay of patterns %0d to %0d", window_start, $realtime, first,
             first + count - 1);
    if (vcd_file != "") begin
      $dumpoff;
    end

    // counts
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d compared, %0d masked, %0d mismatched, %0d unknown, %0d not held", chain, compared[chain],
               masked[chain], mismatched[chain], unknown[chain], hold_errors[chain]);
      total_compared   += compared[chain];
      total_masked     += masked[chain];
      total_mismatched += mismatched[chain];
      total_unknown    += unknown[chain];
      total_hold       += hold_errors[chain];
    end
    $display("capture outputs: %0d compared, %0d masked, %0d mismatched, %0d unknown", outputs_compared,
             outputs_masked, outputs_mismatched, outputs_unknown);
    $display("patterns %0d to %0d: %0d compared, %0d masked, %0d mismatched, %0d unknown, %0d not held, %0d missed strobes",
             first, first + count - 1, total_compared + outputs_compared, total_masked + outputs_masked,
             total_mismatched + outputs_mismatched, total_unknown + outputs_unknown, total_hold, missed_strobes);

    failed = failures() + missed_strobes;
    if (recording) begin
      write_record();
      $display("%s written", record_path);
    end
    if (failed > 0 || !recording && total_compared == 0) begin
      $error("%0d failures in the replay of %s", failed, pattern_path);
      $display("PATTERNS FAIL");
    end else begin
      $display("PATTERNS PASS");
    end
  endtask

  // Fault mode: the list written beside the instrumented netlist, one fault a line as
  // "fault ID INSTANCE PIN VALUE CLASS PATTERNS" after "part NAME" and "faults N".
  task automatic run_faults();
    int    file;
    string words [$];
    int    number = 0;
    int    expected_faults = -1;
    int    faults_run = 0;
    int    wrong = 0;
    int    low = 0;
    string line;

    file = $fopen(fault_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", fault_path);
    end
    while ($fgets(line, file) > 0) begin
      int    identity;
      int    order [$];
      int    applied;
      logic  claimed;
      logic  possible;
      logic  uncredited;
      int    found;
      string verdict;

      number++;
      order.delete();
      while (line.len() > 0 && line[line.len()-1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      split(fault_path, number, line, words);
      if (words[0] == "part") begin
        if (words.size() != 2 || words[1] != PART || expected_faults >= 0) begin
          refuse(fault_path, number, {"this run is for ", PART});
        end
        expected_faults = 0;
        continue;
      end
      if (words[0] == "faults") begin
        if (words.size() != 2 || expected_faults != 0) begin
          refuse(fault_path, number, "'faults N' must follow 'part'");
        end
        expected_faults = whole_number(fault_path, number, words[1]);
        continue;
      end
      if (words[0] != "fault" || words.size() != 7 || expected_faults <= 0) begin
        refuse(fault_path, number, "'fault ID INSTANCE PIN VALUE CLASS PATTERNS' after the header is expected");
      end
      identity = whole_number(fault_path, number, words[1]);
      check_bits(fault_path, number, words[4], 1, 1'b0);
      claimed = words[5].len() >= 8 && words[5].substr(0, 7) == "detected";
      possible = words[5] == "possible";
      uncredited = words[5] == "aborted" || words[5] == "unresolved-shift";
      if (words[6] == "all") begin
        for (int pattern = 0; pattern < patterns; pattern++) begin
          order.push_back(pattern);
        end
      end else begin
        int start = 0;
        for (int index = 0; index <= words[6].len(); index++) begin
          if (index == words[6].len() || words[6][index] == ",") begin
            int pattern;
            if (index == start) begin
              refuse(fault_path, number, "empty pattern index");
            end
            pattern = whole_number(fault_path, number, words[6].substr(start, index - 1));
            if (pattern >= patterns || order.size() > 0 && pattern <= order[$]) begin
              refuse(fault_path, number, $sformatf("pattern %0d is out of range or out of order", pattern));
            end
            order.push_back(pattern);
            start = index + 1;
          end
        end
      end

      // Each fault starts from scan-mode entry, since a fault may break the TAP. The first failing
      // unload settles the verdict either way, so the patterns after it are skipped.
      entry_pins();
      clear_results();
`ifdef ATPG_FAULTS
      dut.fault_id = identity;
`else
      $fatal(1, "fault mode needs the instrumented netlist and the define ATPG_FAULTS");
`endif
      #(TCK_PERIOD);
      enter_scan_mode();
      // a fault that only makes unknown values runs every pattern, since a definite mismatch anywhere refutes it
      apply_patterns(order, !possible, applied);
`ifdef ATPG_FAULTS
      dut.fault_id = -1;
`endif

      found   = failures();
      // Only detections and proofs of untestability are claims. A fault the generator calls possible
      // was kept unknown by its three-valued model, and one it calls aborted or unresolved has no
      // proof either way. A definite mismatch on such a fault means that the generator credits too
      // little: it is listed as low and does not fail the run.
      if (possible) begin
        verdict = found == unknowns() ? "ok" : "low";
        low += verdict == "low";
      end else if (uncredited) begin
        verdict = found == 0 ? "ok" : "low";
        low += verdict == "low";
      end else begin
        verdict = (found > 0) == claimed ? "ok" : "WRONG";
      end
      wrong += verdict == "WRONG";
      faults_run++;
      $display("fault %0d %s %s %s %s: %0d of %0d patterns applied, %0d mismatches (%0d unknown), %s", identity,
               words[2], words[3], words[4], words[5], applied, order.size(), found, unknowns(), verdict);
      if (found > 0) begin
        $display("  first: %s", first_failure);
      end
    end
    $fclose(file);

    if (expected_faults < 0 || faults_run != expected_faults) begin
      $fatal(1, "%s: %0d faults run, the header gives %0d", fault_path, faults_run, expected_faults);
    end
    $display("%0d faults, %0d ok, %0d low, %0d wrong", faults_run, faults_run - wrong - low, low, wrong);
    if (wrong > 0 || faults_run == 0) begin
      $error("%0d of %0d fault verdicts wrong", wrong, faults_run);
      $display("FAULTS FAIL");
    end else begin
      $display("FAULTS PASS");
    end
  endtask

  initial begin
    entry_pins();
    strobe_due   = 1'b0;
    strobe_taken = 1'b0;
    holding      = 1'b0;

    shift_period   = real_plusarg("shift_period_ns", 40.0);
    capture_period = real_plusarg("capture_period_ns", 20.0);
    input_delay    = real_plusarg("input_delay_ns", 1.0);
    clock_start    = real_plusarg("clock_start_ns", 50.0);
    power_pattern  = int_plusarg("power_pattern", -1);
    pattern_path   = path_plusarg("patterns");
    record_path    = path_plusarg("record");
    fault_path     = path_plusarg("faults");
    vcd_file       = path_plusarg("vcd");
    recording      = record_path != "";
    if (shift_period <= 0.0 || capture_period <= 0.0 || input_delay < 0.0 || input_delay >= shift_period / 2 ||
        clock_start < 0.0) begin
      $fatal(1, "out of range: periods %0.3f and %0.3f, input delay %0.3f, clock start %0.3f", shift_period,
             capture_period, input_delay, clock_start);
    end
    if (pattern_path == "") begin
      $fatal(1, "no +patterns=FILE given");
    end
    if (recording && fault_path != "") begin
      $fatal(1, "+record and +faults exclude each other");
    end

    name_pins();
    read_lengths();
    read_patterns();

    if (fault_path != "") begin
      #(clock_start);
      run_faults();
    end else begin
      replay();
    end
    $finish;
  end

endmodule
