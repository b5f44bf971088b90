module cru_unpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        run,

  output logic        take_enable,
  input  logic        take_ack,
  input  logic        stop_damaged,
  input  logic        drop_toggle,

  output logic        read_en,
  input  logic        read_empty,
  input  logic        read_valid,
  input  logic [31:0] read_data,

  output logic        tok_valid,
  input  logic        tok_ready,
  output logic        tok_kind,
  output logic        tok_first,
  output logic        tok_last,
  output logic        tok_short,
  output logic        tok_damaged,
  output logic        peak0,
  output logic        peak1,
  output logic [5:0]  cx,
  output logic [5:0]  fx0,
  output logic [4:0]  cy0,
  output logic [10:0] fy0,
  output logic [4:0]  cy1,
  output logic [10:0] fy1,

  output logic        path_busy,
  output logic        extra_beat,
  output logic        overflow_seen
);

  localparam int DEPTH = 4;
  localparam int ENTRY_WIDTH = 54;
  localparam int BEAT_LAST = 1023;

  // flag positions above the token bits
  localparam int THEN_BEAT = 51;
  localparam int THEN_PEAK0 = 52;
  localparam int THEN_PEAK1 = 53;

  // kind, first, last, short
  localparam logic [3:0] CLOSE_ONLY = 4'b1011;
  localparam logic [3:0] FIRST_BEAT = 4'b0100;

  // An entry holds the token ports, in port order, in its low bits. With
  // then_beat set the head presents the close-only token of the open profile
  // and, once that is taken, turns in place into the new profile's first beat.
  logic [ENTRY_WIDTH-1:0] slot [DEPTH];
  logic [DEPTH-1:0]       slot_valid;
  logic [ENTRY_WIDTH-1:0] slot_next [DEPTH];
  logic [DEPTH-1:0]       slot_valid_next;
  logic [ENTRY_WIDTH-1:0] shifted [DEPTH];
  logic [DEPTH-1:0]       shifted_valid;
  logic [ENTRY_WIDTH-1:0] entry;

  logic        gap;
  logic        frame;
  logic [14:0] row0;
  logic [14:0] row1;
  logic        has_peak0;
  logic        has_peak1;
  logic [4:0]  cell_y0;
  logic [4:0]  cell_y1;
  logic [10:0] frac_y0;
  logic [10:0] frac_y1;
  logic [9:0]  beat;
  logic [5:0]  cell_x;
  logic [5:0]  frac_x0;

  logic        profile_open;
  logic [9:0]  beat_count;
  logic        profile_damaged;
  logic        after_full;
  logic        closing;
  logic        read_pending;
  logic        drained;

  logic        ack_core;
  logic [1:0]  ack_delay;
  logic        ack_late;
  logic        stopping;
  logic        stop_done;
  logic        stop_damaged_core;
  logic        drop_core;
  logic        drop_last;

  logic        take;
  logic        beat_push;
  logic        frame_close;
  logic        last_beat;
  logic        close_push;
  logic        push;
  logic        pop;
  logic        expand;
  logic        room;

  // word fields
  assign gap   = read_data[31];
  assign frame = read_data[30];
  assign row1  = read_data[29:15];
  assign row0  = read_data[14:0];

  // cell index and fraction
  assign has_peak0 = row0 != 15'h7fff;
  assign has_peak1 = row1 != 15'h7fff;
  assign cell_y0   = (row0[14:10] == 5'd31) ? 5'd30 : row0[14:10];
  assign cell_y1   = (row1[14:10] == 5'd31) ? 5'd30 : row1[14:10];
  assign frac_y0   = {row0[14:10] == 5'd31, row0[9:0]};
  assign frac_y1   = {row1[14:10] == 5'd31, row1[9:0]};

  assign beat    = frame ? 10'd0 : beat_count;
  assign cell_x  = (beat[9:4] == 6'd63) ? 6'd62 : beat[9:4];
  assign frac_x0 = {beat[9:4] == 6'd63, beat[3:0], 1'b0};

  // profile framing
  assign take        = read_valid & ~closing;
  assign beat_push   = take & (frame | profile_open);
  assign frame_close = take & frame & profile_open;
  assign last_beat   = ~frame & (beat_count == 10'(BEAT_LAST));
  assign close_push  = closing & ~read_pending & ~read_valid & ~slot_valid[DEPTH-1];
  assign push        = beat_push | close_push;

  // A gap marks the profile open when the beats were dropped, which a frame beat
  // with its gap closes. With no profile open the dropped beats were discarded
  // anyway. tok_damaged stays set from a gap beat up to the closing token.
  always_comb begin
    if (close_push) begin
      entry = {3'b000, CLOSE_ONLY, profile_damaged, 2'b00, 44'd0};
    end else if (frame_close) begin
      entry = {has_peak1, has_peak0, 1'b1, CLOSE_ONLY, profile_damaged | gap, 2'b00,
               cell_x, frac_x0, cell_y0, frac_y0, cell_y1, frac_y1};
    end else begin
      entry = {3'b000, 1'b0, frame, last_beat, 1'b0, (gap | profile_damaged) & ~frame,
               has_peak0, has_peak1, cell_x, frac_x0, cell_y0, frac_y0, cell_y1, frac_y1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_open    <= 1'b0;
      beat_count      <= 10'd0;
      profile_damaged <= 1'b0;
      after_full      <= 1'b0;
      closing         <= 1'b0;
      extra_beat      <= 1'b0;
    end else if (clear) begin
      profile_open    <= 1'b0;
      beat_count      <= 10'd0;
      profile_damaged <= 1'b0;
      after_full      <= 1'b0;
      closing         <= 1'b0;
      extra_beat      <= 1'b0;
    end else begin
      extra_beat    <= take & ~frame & ~profile_open & after_full;

      if (take && frame) begin
        profile_open    <= 1'b1;
        beat_count      <= 10'd1;
        profile_damaged <= 1'b0;
      end else if (beat_push) begin
        profile_open    <= ~last_beat;
        beat_count      <= beat_count + 10'd1;
        profile_damaged <= profile_damaged | gap;
      end else if (close_push) begin
        profile_open <= 1'b0;
      end else if (stop_done) begin
        profile_damaged <= profile_damaged | stop_damaged_core;
      end

      if (stop_done || (take && frame)) begin
        after_full <= 1'b0;
      end else if (beat_push && last_beat) begin
        after_full <= 1'b1;
      end

      if (close_push) begin
        closing <= 1'b0;
      end else if (stop_done && profile_open) begin
        closing <= 1'b1;
      end
    end
  end

  // run handshake with the link receiver
  // RUN acts on the beats at the input link. Once the link side has stopped
  // taking beats, every beat that it took is read from the fifo, and only then
  // does the open profile close, so its closing token follows those beats. A
  // restart waits for that, and for the link side to drop its acknowledge.
  cru_sync2 #(
    .WIDTH      (2),
    .RESET_VALUE(1'b0)
  ) u_link_state_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({stop_damaged, take_ack}),
    .q    ({stop_damaged_core, ack_core})
  );

  // The write pointer moves a link cycle before the acknowledge falls, but
  // through synchronizers of its own, and the empty flag is registered after
  // them; two more cycles here make sure that the last beat is seen first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_delay <= 2'b00;
    end else if (clear) begin
      ack_delay <= 2'b00;
    end else begin
      ack_delay <= {ack_delay[0], ack_core};
    end
  end

  assign ack_late  = ack_delay[1] | ack_delay[0] | ack_core;
  assign drained   = read_empty & ~read_pending & ~read_valid;
  assign stop_done = stopping & ~ack_late & drained;

  // beats taken before a stop may still issue, so grid writes wait for this to clear
  assign path_busy = take_enable | stopping | closing | ~drained | slot_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_enable <= 1'b0;
      stopping    <= 1'b0;
    end else if (clear) begin
      take_enable <= 1'b0;
      stopping    <= 1'b0;
    end else begin
      if (take_enable && !run && ack_late) begin
        take_enable <= 1'b0;
        stopping    <= 1'b1;
      end else if (stop_done) begin
        stopping <= 1'b0;
      end else if (!take_enable && run && !stopping && !closing && !ack_late) begin
        take_enable <= 1'b1;
      end
    end
  end

  // input buffer overflow, one event for each run of dropped beats
  cru_sync2 #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_drop_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (drop_toggle),
    .q    (drop_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_last     <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      drop_last     <= drop_core;
      overflow_seen <= drop_core ^ drop_last;
    end
  end

  // output queue
  // A read is issued only while the queue has a free slot for it besides one
  // for every read in flight. A frame beat that closes an open profile needs
  // only one slot, because of then_beat.
  always_comb begin
    case ({read_pending, read_valid})
      2'b00:   room = ~slot_valid[DEPTH-1];
      2'b11:   room = ~slot_valid[DEPTH-3];
      default: room = ~slot_valid[DEPTH-2];
    endcase
  end

  assign read_en = room & ~read_empty & ~closing & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_en;
    end
  end

  assign pop    = tok_ready & slot_valid[0] & ~slot[0][THEN_BEAT];
  assign expand = tok_ready & slot_valid[0] & slot[0][THEN_BEAT];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        shifted[i]       = slot[i + 1];
        shifted_valid[i] = slot_valid[i + 1];
      end else if (pop) begin
        shifted[i]       = slot[i];
        shifted_valid[i] = 1'b0;
      end else begin
        shifted[i]       = slot[i];
        shifted_valid[i] = slot_valid[i];
      end
    end

    for (int i = 0; i < DEPTH; i++) begin
      slot_next[i]       = shifted[i];
      slot_valid_next[i] = shifted_valid[i];
      if (push && !shifted_valid[i] && (i == 0 || shifted_valid[i - 1])) begin
        slot_next[i]       = entry;
        slot_valid_next[i] = 1'b1;
      end
    end

    // head turns into the new profile's first beat
    if (expand) begin
      slot_next[0][ENTRY_WIDTH-1:44] = {3'b000, FIRST_BEAT, 1'b0, slot[0][THEN_PEAK0], slot[0][THEN_PEAK1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        slot[i] <= '0;
      end
    end else if (clear) begin
      slot_valid <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        slot[i] <= '0;
      end
    end else begin
      slot_valid <= slot_valid_next;
      for (int i = 0; i < DEPTH; i++) begin
        slot[i] <= slot_next[i];
      end
    end
  end

  assign tok_valid = slot_valid[0];
  assign {tok_kind, tok_first, tok_last, tok_short, tok_damaged, peak0, peak1,
          cx, fx0, cy0, fy0, cy1, fy1} = slot[0][50:0];

endmodule
