module cru_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_read,
  output logic [31:0] reg_rdata,
  input  logic        grid_data_write,
  input  logic [40:0] grid_data_word,

  output logic        run,
  output logic        pipe_reset,
  output logic [19:0] x_origin,
  output logic [15:0] x_scale,
  output logic [4:0]  bin_shift,
  output logic        irq,

  output logic        grid_write,
  output logic [10:0] grid_node,
  output logic [40:0] grid_data,
  output logic        grid_clear_write,
  output logic [7:0]  grid_clear_addr,

  input  logic        extra_beat,
  input  logic        range_drop0,
  input  logic        range_drop1,
  input  logic        late_drop0,
  input  logic        late_drop1,
  input  logic        fifo_overflow,
  input  logic [8:0]  fifo_fill,
  input  logic        profile_done,
  input  logic        profile_short,
  input  logic        profile_damaged,
  input  logic        buffers_ready,
  input  logic        path_busy,

  input  logic        tok_valid,
  input  logic        tok_ready,
  input  logic        tok_last,
  input  logic        issue_first,
  input  logic        issue_busy,
  input  logic        conflict,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [10:0] bist_fail
);

  localparam logic [6:0] ADDR_CHIP_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_X_ORIGIN = 7'h05;
  localparam logic [6:0] ADDR_X_SCALE = 7'h06;
  localparam logic [6:0] ADDR_BIN_SHIFT = 7'h07;
  localparam logic [6:0] ADDR_GRID_ADDR = 7'h08;
  localparam logic [6:0] ADDR_PROFILE_CYCLES = 7'h0a;
  localparam logic [6:0] ADDR_PROFILE_CYCLES_MAX = 7'h0b;
  localparam logic [6:0] ADDR_FIFO_PEAK = 7'h0c;
  localparam logic [6:0] ADDR_PROFILE_COUNT = 7'h0d;
  localparam logic [6:0] ADDR_OVERFLOW_COUNT = 7'h0e;
  localparam logic [6:0] ADDR_EXTRA_BEATS = 7'h0f;
  localparam logic [6:0] ADDR_RANGE_DROPS = 7'h10;
  localparam logic [6:0] ADDR_LATE_DROPS = 7'h11;
  localparam logic [6:0] ADDR_SHORT_COUNT = 7'h12;
  localparam logic [6:0] ADDR_DAMAGED_COUNT = 7'h13;
  localparam logic [6:0] ADDR_CONFLICT_CYCLES = 7'h14;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h15;

  localparam logic [31:0] CHIP_ID = 32'h43525531;

  // Profiles between their first issue and their hand-over: one whose end waits
  // for a buffer, one closing token in each of the resampler's 14 queue entries,
  // and one still issuing.
  localparam int SLOTS = 16;

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [1:0] step);
    logic [16:0] total;
    total = {1'b0, value} + {15'b0, step};
    return total[16] ? 16'hffff : total[15:0];
  endfunction

  logic        ctrl_write;
  logic        clear_start;
  logic        clear_refused;
  logic        start_refused;
  logic        grid_accept;
  logic        grid_refused;
  logic        bist_started;
  logic        bist_finished;
  logic        bist_busy_last;
  logic        running;

  logic        grid_lost;
  logic        clear_busy;
  logic [7:0]  clear_addr;
  logic [10:0] grid_addr;
  logic        load_armed;
  logic [10:0] load_count;

  logic [9:0]  irq_status;
  logic [9:0]  irq_enable;
  logic [9:0]  irq_event;
  logic [9:0]  irq_write_clear;

  logic [15:0] profile_cycles;
  logic [15:0] profile_cycles_max;
  logic [15:0] conflict_cycles;
  logic [8:0]  fifo_peak;
  logic [15:0] profile_count;
  logic [15:0] overflow_count;
  logic [15:0] extra_beats;
  logic [15:0] range_drops;
  logic [15:0] late_drops;
  logic [15:0] short_count;
  logic [15:0] damaged_count;

  logic [15:0] slot_cycles [SLOTS];
  logic [10:0] slot_conflicts [SLOTS];
  logic [3:0]  slot_head;
  logic [4:0]  slot_count;
  logic [3:0]  slot_tail;
  logic [3:0]  slot_youngest;
  logic [SLOTS-1:0] slot_live;
  logic        slot_push;
  logic        slot_pop;
  logic        issuing;
  logic        tracked_issue;
  logic        profile_close;
  logic [10:0] issue_conflicts;
  logic [15:0] done_cycles;
  logic [15:0] done_conflicts;

  logic [31:0] read_value;

  // request decode
  // After RUN = 0 the data path still issues the beats taken before it, and a grid write in the
  // cycle of an issue would be lost, so the grid stays closed until the path is idle.
  assign running = run | path_busy;
  assign ctrl_write = reg_write & (reg_addr == ADDR_CTRL);
  assign clear_refused = ctrl_write & reg_wdata[2] & (running | bist_busy);
  assign clear_start = ctrl_write & reg_wdata[2] & ~running & ~bist_busy & ~clear_busy;
  assign start_refused = ctrl_write & reg_wdata[0] & ~run & (grid_lost | clear_busy | bist_busy | clear_start);
  assign grid_accept = grid_data_write & ~running & ~bist_busy & ~clear_busy;
  assign grid_refused = (grid_data_write & ~grid_accept) | clear_refused;
  assign bist_started = bist_busy & ~bist_busy_last;
  assign bist_finished = ~bist_busy & bist_busy_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy_last <= 1'b0;
    end else begin
      bist_busy_last <= bist_busy;
    end
  end

  // control and configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      pipe_reset <= 1'b0;
      x_origin <= '0;
      x_scale <= 16'h0100;
      bin_shift <= 5'd8;
      irq_enable <= '0;
    end else begin
      if (bist_busy) begin
        run <= 1'b0;
      end else if (ctrl_write) begin
        run <= reg_wdata[0] & (run | ~start_refused);
      end
      if (ctrl_write) begin
        pipe_reset <= reg_wdata[1];
      end
      if (reg_write && reg_addr == ADDR_X_ORIGIN) begin
        x_origin <= reg_wdata[19:0];
      end
      if (reg_write && reg_addr == ADDR_X_SCALE) begin
        x_scale <= reg_wdata[15:0];
      end
      if (reg_write && reg_addr == ADDR_BIN_SHIFT) begin
        bin_shift <= reg_wdata[4:0];
      end
      if (reg_write && reg_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= reg_wdata[9:0];
      end
    end
  end

  // grid write path
  assign grid_write = grid_accept;
  assign grid_node = grid_addr;
  assign grid_data = grid_data_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_addr <= '0;
      load_armed <= 1'b0;
      load_count <= '0;
    end else begin
      if (reg_write && reg_addr == ADDR_GRID_ADDR) begin
        grid_addr <= reg_wdata[10:0];
      end else if (grid_accept) begin
        grid_addr <= grid_addr + 11'd1;
      end
      if (bist_started) begin
        load_armed <= 1'b0;
      end else if (reg_write && reg_addr == ADDR_GRID_ADDR) begin
        load_armed <= (reg_wdata[10:0] == 11'd0);
        load_count <= '0;
      end else if (grid_accept && load_armed) begin
        load_count <= load_count + 11'd1;
        if (&load_count) begin
          load_armed <= 1'b0;
        end
      end
    end
  end

  // grid clear and grid lost
  assign grid_clear_write = clear_busy;
  assign grid_clear_addr = clear_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_addr <= '0;
      grid_lost <= 1'b1;
    end else begin
      if (bist_busy) begin
        clear_busy <= 1'b0;
        clear_addr <= '0;
      end else if (clear_start) begin
        clear_busy <= 1'b1;
        clear_addr <= '0;
      end else if (clear_busy) begin
        clear_addr <= clear_addr + 8'd1;
        if (&clear_addr) begin
          clear_busy <= 1'b0;
        end
      end
      if (bist_busy) begin
        grid_lost <= 1'b1;
      end else if (clear_busy && (&clear_addr)) begin
        grid_lost <= 1'b0;
      end else if (grid_accept && load_armed && (&load_count)) begin
        grid_lost <= 1'b0;
      end
    end
  end

  // interrupts
  assign irq_event[0] = profile_done;
  assign irq_event[1] = fifo_overflow;
  assign irq_event[2] = extra_beat;
  assign irq_event[3] = profile_done & profile_short;
  assign irq_event[4] = profile_done & profile_damaged;
  assign irq_event[5] = grid_refused;
  assign irq_event[6] = start_refused;
  assign irq_event[7] = range_drop0 | range_drop1;
  assign irq_event[8] = late_drop0 | late_drop1;
  assign irq_event[9] = bist_finished;

  assign irq_write_clear = (reg_write && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata[9:0] : 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_write_clear) | irq_event;
      irq <= |(irq_status & irq_enable);
    end
  end

  // event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_count <= '0;
      overflow_count <= '0;
      extra_beats <= '0;
      range_drops <= '0;
      late_drops <= '0;
      short_count <= '0;
      damaged_count <= '0;
      fifo_peak <= '0;
    end else begin
      profile_count <= saturating_add(profile_count, {1'b0, profile_done});
      overflow_count <= saturating_add(overflow_count, {1'b0, fifo_overflow});
      extra_beats <= saturating_add(extra_beats, {1'b0, extra_beat});
      range_drops <= saturating_add(range_drops, {1'b0, range_drop0} + {1'b0, range_drop1});
      late_drops <= saturating_add(late_drops, {1'b0, late_drop0} + {1'b0, late_drop1});
      short_count <= saturating_add(short_count, {1'b0, profile_done & profile_short});
      damaged_count <= saturating_add(damaged_count, {1'b0, profile_done & profile_damaged});
      if (fifo_fill > fifo_peak) begin
        fifo_peak <= fifo_fill;
      end
    end
  end

  // profile cycle accounting
  // Every profile from its first issue to its hand-over holds a slot, oldest at
  // the head, so that the next profile can count while the last one drains. Only
  // the youngest issues, so one counter takes its second cycles.
  assign profile_close = tok_valid & tok_ready & tok_last;
  assign slot_tail = slot_head + slot_count[3:0];
  assign slot_youngest = slot_tail - 4'd1;
  assign slot_pop = profile_done & (slot_count != 5'd0);
  assign slot_push = issue_first;
  assign tracked_issue = issuing & (slot_count != 5'd0);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_live[i] = (4'(i) - slot_head) < slot_count[3:0] || slot_count == 5'(SLOTS);
    end
  end

  always_comb begin
    if (slot_pop) begin
      done_cycles = slot_cycles[slot_head];
      done_conflicts = {5'b0, slot_conflicts[slot_head]};
    end else begin
      done_cycles = 16'hffff;
      done_conflicts = 16'hffff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_head <= '0;
      slot_count <= '0;
      issuing <= 1'b0;
      issue_conflicts <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_cycles[i] <= '0;
        slot_conflicts[i] <= '0;
      end
    end else if (clear) begin
      slot_head <= '0;
      slot_count <= '0;
      issuing <= 1'b0;
      issue_conflicts <= '0;
    end else begin
      if (issue_first) begin
        issuing <= ~profile_close;
      end else if (profile_close) begin
        issuing <= 1'b0;
      end

      if (slot_pop) begin
        slot_head <= slot_head + 4'd1;
      end
      slot_count <= slot_count + {4'b0, slot_push} - {4'b0, slot_pop};
      assert (slot_count != 5'(SLOTS) || !slot_push || slot_pop);

      if (slot_push) begin
        issue_conflicts <= '0;
      end else if (tracked_issue) begin
        issue_conflicts <= issue_conflicts + {10'b0, conflict};
      end

      for (int i = 0; i < SLOTS; i++) begin
        if (slot_push && 4'(i) == slot_tail) begin
          slot_cycles[i] <= {15'b0, issue_busy};
          slot_conflicts[i] <= '0;
        end else if (slot_live[i] && tracked_issue && 4'(i) == slot_youngest) begin
          slot_cycles[i] <= saturating_add(slot_cycles[i], {1'b0, issue_busy});
          slot_conflicts[i] <= issue_conflicts + {10'b0, conflict};
        end else if (slot_live[i]) begin
          slot_cycles[i] <= saturating_add(slot_cycles[i], 2'd1);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_cycles <= '0;
      profile_cycles_max <= '0;
      conflict_cycles <= '0;
    end else if (profile_done) begin
      profile_cycles <= done_cycles;
      conflict_cycles <= done_conflicts;
      if (done_cycles > profile_cycles_max) begin
        profile_cycles_max <= done_cycles;
      end
    end
  end

  // register read
  always_comb begin
    case (reg_addr)
      ADDR_CHIP_ID:            read_value = CHIP_ID;
      ADDR_CTRL:               read_value = {29'b0, clear_busy, pipe_reset, run};
      ADDR_STATUS:             read_value = {25'b0, buffers_ready, bist_done & (|bist_fail), bist_done, bist_busy, clear_busy, grid_lost, running};
      ADDR_IRQ_STATUS:         read_value = {22'b0, irq_status};
      ADDR_IRQ_ENABLE:         read_value = {22'b0, irq_enable};
      ADDR_X_ORIGIN:           read_value = {12'b0, x_origin};
      ADDR_X_SCALE:            read_value = {16'b0, x_scale};
      ADDR_BIN_SHIFT:          read_value = {27'b0, bin_shift};
      ADDR_GRID_ADDR:          read_value = {21'b0, grid_addr};
      ADDR_PROFILE_CYCLES:     read_value = {16'b0, profile_cycles};
      ADDR_PROFILE_CYCLES_MAX: read_value = {16'b0, profile_cycles_max};
      ADDR_FIFO_PEAK:          read_value = {23'b0, fifo_peak};
      ADDR_PROFILE_COUNT:      read_value = {16'b0, profile_count};
      ADDR_OVERFLOW_COUNT:     read_value = {16'b0, overflow_count};
      ADDR_EXTRA_BEATS:        read_value = {16'b0, extra_beats};
      ADDR_RANGE_DROPS:        read_value = {16'b0, range_drops};
      ADDR_LATE_DROPS:         read_value = {16'b0, late_drops};
      ADDR_SHORT_COUNT:        read_value = {16'b0, short_count};
      ADDR_DAMAGED_COUNT:      read_value = {16'b0, damaged_count};
      ADDR_CONFLICT_CYCLES:    read_value = {16'b0, conflict_cycles};
      ADDR_BIST_RESULT:        read_value = {15'b0, bist_done, 5'b0, bist_fail};
      default:                 read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_read) begin
      reg_rdata <= read_value;
    end
  end

endmodule
