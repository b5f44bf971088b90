module cru_resampler #(
  parameter int FLIGHT = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        in_valid,
  input  logic        in_kind,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_short,
  input  logic        in_damaged,
  input  logic        in_point0,
  input  logic [9:0]  in_bin0,
  input  logic [15:0] in_code0,
  input  logic        in_point1,
  input  logic [9:0]  in_bin1,
  input  logic [15:0] in_code1,

  output logic        issue_allow,
  input  logic        issue_cycle,

  output logic        word_valid,
  input  logic        word_ready,
  output logic        word_end,
  output logic [7:0]  word_addr,
  output logic [63:0] word_data,
  output logic        word_short,
  output logic        word_damaged,

  output logic        late_drop0,
  output logic        late_drop1
);

  // one entry is the head register, the rest a circular store behind it
  localparam int DEPTH = 16;


  // tokens at the input
  logic        token_point0;
  logic        token_point1;
  logic        token_damaged;
  logic        token_push;
  logic        damage_acc;

  assign token_point0  = in_point0 & ~in_kind;
  assign token_point1  = in_point1 & ~in_kind;
  assign token_damaged = (damage_acc & ~in_first) | in_damaged;
  assign token_push    = in_valid & (token_point0 | token_point1 | in_last);

  // damage is gathered over the profile and kept with its closing token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      damage_acc <= 1'b0;
    end else if (clear) begin
      damage_acc <= 1'b0;
    end else if (in_valid) begin
      damage_acc <= token_damaged & ~in_last;
    end
  end

  // token store behind the head register
  localparam int STORE = DEPTH - 1;
  localparam int INDEX_WIDTH = $clog2(STORE);

  logic        store_last    [STORE];
  logic        store_short   [STORE];
  logic        store_damaged [STORE];
  logic        store_point0  [STORE];
  logic [9:0]  store_bin0    [STORE];
  logic [15:0] store_code0   [STORE];
  logic        store_point1  [STORE];
  logic [9:0]  store_bin1    [STORE];
  logic [15:0] store_code1   [STORE];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   store_fill;
  logic        store_push;
  logic        store_pop;

  logic        held;
  logic        held_last;
  logic        held_short;
  logic        held_damaged;
  logic        held_point0;
  logic [9:0]  held_bin0;
  logic [15:0] held_code0;
  logic        held_point1;
  logic [9:0]  held_bin1;
  logic [15:0] held_code1;
  logic        pop;
  logic        head_load;
  logic        from_store;
  logic        take_input;
  logic [INDEX_WIDTH:0]   fill;

  // a token that finds the head register empty is worked on as it arrives
  // and is held only if it cannot finish in that cycle
  assign store_pop  = held & pop & (store_fill != '0);
  assign store_push = token_push & held & ~(pop & (store_fill == '0));
  assign take_input = token_push & (held ? (pop & (store_fill == '0)) : ~pop);
  assign fill       = (INDEX_WIDTH+1)'(held) + store_fill;

  // the free entry at write_index takes every arriving token, so that the
  // write enables do not wait for the window decision; only the index moves
  // with store_push
  always_ff @(posedge clk) begin
    for (int e = 0; e < STORE; e++) begin
      if (token_push && write_index == INDEX_WIDTH'(e)) begin
        store_last[e]    <= in_last;
        store_short[e]   <= in_short;
        store_damaged[e] <= token_damaged;
        store_point0[e]  <= token_point0;
        store_bin0[e]    <= in_bin0;
        store_code0[e]   <= in_code0;
        store_point1[e]  <= token_point1;
        store_bin1[e]    <= in_bin1;
        store_code1[e]   <= in_code1;
      end
    end
  end

  // the head register loads whenever it frees up, from the store if that
  // holds a token and from the input otherwise, so that the late window
  // decision only enables the load
  assign head_load = ~held | pop;
  assign from_store = held & (store_fill != '0);

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (from_store) begin
        held_last    <= store_last[read_index];
        held_short   <= store_short[read_index];
        held_damaged <= store_damaged[read_index];
        held_point0  <= store_point0[read_index];
        held_bin0    <= store_bin0[read_index];
        held_code0   <= store_code0[read_index];
        held_point1  <= store_point1[read_index];
        held_bin1    <= store_bin1[read_index];
        held_code1   <= store_code1[read_index];
      end else begin
        held_last    <= in_last;
        held_short   <= in_short;
        held_damaged <= token_damaged;
        held_point0  <= token_point0;
        held_bin0    <= in_bin0;
        held_code0   <= in_code0;
        held_point1  <= token_point1;
        held_bin1    <= in_bin1;
        held_code1   <= in_code1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held        <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
      store_fill  <= '0;
    end else if (clear) begin
      held        <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
      store_fill  <= '0;
    end else begin
      held <= store_pop | take_input | (held & ~pop);
      if (store_push) begin
        write_index <= (write_index == INDEX_WIDTH'(STORE - 1)) ? '0 : write_index + INDEX_WIDTH'(1);
      end
      if (store_pop) begin
        read_index <= (read_index == INDEX_WIDTH'(STORE - 1)) ? '0 : read_index + INDEX_WIDTH'(1);
      end
      if (store_push && !store_pop) begin
        store_fill <= store_fill + (INDEX_WIDTH+1)'(1);
      end else if (store_pop && !store_push) begin
        store_fill <= store_fill - (INDEX_WIDTH+1)'(1);
      end
    end
  end

  // issue window
  // A token issued in cycle t is counted in fill from cycle t + FLIGHT on, so the history holds
  // the issues of the last FLIGHT - 1 cycles. The decision made now governs the issue of the
  // next cycle, and the issue of this cycle is not in the history yet, hence the 2.
  logic [FLIGHT-2:0] allow_history;
  logic [4:0]        allow_count;
  logic              allow_next;

  assign allow_next = 7'(allow_count) + 7'(fill) + 7'd2 <= 7'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allow_history <= '0;
      allow_count   <= 5'd0;
      issue_allow   <= 1'b0;
    end else if (clear) begin
      allow_history <= '0;
      allow_count   <= 5'd0;
      issue_allow   <= 1'b0;
    end else begin
      allow_history <= {allow_history[FLIGHT-3:0], issue_cycle};
      allow_count   <= allow_count + 5'(issue_cycle) - 5'(allow_history[FLIGHT-2]);
      issue_allow   <= allow_next;
    end
  end

  // the issue window keeps the queue from overflowing
  always_ff @(posedge clk) begin
    if (rst_n && !clear && token_push) begin
      assert (fill < (INDEX_WIDTH+1)'(DEPTH) || pop);
    end
  end

  // head token
  logic        head_valid;
  logic        head_last;
  logic        head_short;
  logic        head_damaged;
  logic        head_point0;
  logic [9:0]  head_bin0;
  logic [15:0] head_code0;
  logic        head_point1;
  logic [9:0]  head_bin1;
  logic [15:0] head_code1;

  assign head_valid   = held | token_push;
  assign head_last    = held ? held_last : in_last;
  assign head_short   = held ? held_short : in_short;
  assign head_damaged = held ? held_damaged : token_damaged;
  assign head_point0  = held ? held_point0 : token_point0;
  assign head_bin0    = held ? held_bin0 : in_bin0;
  assign head_code0   = held ? held_code0 : in_code0;
  assign head_point1  = held ? held_point1 : token_point1;
  assign head_bin1    = held ? held_bin1 : in_bin1;
  assign head_code1   = held ? held_code1 : in_code1;

  // window position: words base to base + 4 sit in slots base_slot onwards,
  // modulo five, and a word flag is set while the word holds a point
  logic [7:0] base;
  logic [2:0] base_slot;
  logic [4:0] occupied;
  logic       lane0_done;
  logic       points_done;

  function automatic logic [2:0] slot_of(input logic [3:0] sum);
    if (sum >= 4'd10) begin
      return 3'(sum - 4'd10);
    end else if (sum >= 4'd5) begin
      return 3'(sum - 4'd5);
    end else begin
      return sum[2:0];
    end
  endfunction

  function automatic logic [2:0] lowest(input logic [4:0] flags);
    lowest = 3'd0;
    for (int j = 4; j >= 0; j--) begin
      if (flags[j]) begin
        lowest = 3'(j);
      end
    end
  endfunction

  // lane relations, independent of the window
  logic [7:0] word0;
  logic [7:0] word1;
  logic       lane1_behind;
  logic       lane1_far;
  logic       lane1_ahead;
  logic       same_bin;
  logic       code1_less;

  assign word0        = head_bin0[9:2];
  assign word1        = head_bin1[9:2];
  assign lane1_behind = {1'b0, word1} + 9'd4 < {1'b0, word0};
  assign lane1_far    = {1'b0, word1} > {1'b0, word0} + 9'd4;
  assign lane1_ahead  = word1 >= word0;
  assign same_bin     = head_bin1 == head_bin0;
  assign code1_less   = head_code1 < head_code0;

  // points against the window
  logic       left0;
  logic       left1;
  logic       point_step;
  logic       flush_step;
  logic [8:0] offset0;
  logic [8:0] offset1;
  logic       keep0;
  logic       keep1;
  logic       split;
  logic       take1;
  logic       late0;
  logic       late1;
  logic       lead1;
  logic [2:0] lead_offset;
  logic [7:0] lead_word;
  logic       move;
  logic       move_far;
  logic [2:0] shift;
  logic [4:0] passed;
  logic [2:0] position0;
  logic [2:0] position1;
  logic       fresh0;
  logic       fresh1;
  logic [7:0] reach;

  assign left0      = head_point0 & ~lane0_done & ~points_done;
  assign left1      = head_point1 & ~points_done;
  assign point_step = head_valid & (left0 | left1);
  assign flush_step = head_valid & head_last & ~left0 & ~left1;

  assign offset0 = {1'b0, word0} - {1'b0, base};
  assign offset1 = {1'b0, word1} - {1'b0, base};

  // lane 1 is judged against the window that lane 0 leaves. when lane 0 would
  // open a word that lane 1 then pushes out, the lanes take a step each.
  assign keep0 = left0 & ~offset0[8];
  assign keep1 = left1 & ~offset1[8] & ~(left0 & lane1_behind);
  assign split = keep0 & keep1 & lane1_far;
  assign take1 = keep1 & ~split;
  assign late0 = left0 & offset0[8];
  assign late1 = left1 & ~keep1;

  assign lead1       = take1 & (lane1_ahead | ~keep0);
  assign lead_offset = lead1 ? offset1[2:0] : offset0[2:0];
  assign lead_word   = lead1 ? word1 : word0;
  assign move        = (keep0 & (offset0 > 9'd4)) | (take1 & (offset1 > 9'd4));
  assign move_far    = (keep0 & (offset0 > 9'd8)) | (take1 & (offset1 > 9'd8));

  // the move is lead_offset - 4 words, and only its low bits matter below
  assign shift = move ? lead_offset - 3'd4 : 3'd0;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      passed[j] = (keep0 & (offset0 > 9'(j + 4))) | (take1 & (offset1 > 9'(j + 4)));
    end
  end

  assign position0 = offset0[2:0] - shift;
  assign position1 = offset1[2:0] - shift;
  assign reach     = {3'd0, occupied};
  assign fresh0    = (offset0 > 9'd4) | ~reach[offset0[2:0]];
  assign fresh1    = (offset1 > 9'd4) | ~reach[offset1[2:0]];

  // leaving words, one a step
  logic [4:0] leave;
  logic       leave_any;
  logic       leave_many;
  logic [2:0] leave_first;
  logic [2:0] leave_slot;
  logic [7:0] leave_word;
  logic [2:0] step_slot;
  logic [2:0] point_slot;
  logic [4:0] point_occupied;
  logic [4:0] opened;
  logic [2:0] slot0;
  logic [2:0] slot1;
  logic [2:0] near0;
  logic [2:0] near1;
  logic [2:0] lead_slot;

  assign leave       = flush_step ? occupied : (occupied & passed);
  assign leave_any   = leave != 5'd0;
  assign leave_many  = (leave & (leave - 5'd1)) != 5'd0;
  assign leave_first = lowest(leave);
  assign leave_slot  = slot_of(4'(base_slot) + 4'(leave_first));
  assign leave_word  = base + 8'(leave_first);
  assign step_slot   = slot_of(4'(base_slot) + 4'(leave_first) + 4'd1);

  // a kept point lies at most eight words past the base unless the whole
  // window is replaced, and then the slots start again at zero
  assign near0      = slot_of(4'(base_slot) + offset0[3:0]);
  assign near1      = slot_of(4'(base_slot) + offset1[3:0]);
  assign slot0      = move_far ? position0 : near0;
  assign slot1      = move_far ? position1 : near1;
  assign lead_slot  = slot_of(4'(lead1 ? near1 : near0) + 4'd1);
  assign point_slot = move_far ? 3'd0 : (move ? lead_slot : base_slot);

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      opened[j] = (keep0 & (position0 == 3'(j))) | (take1 & (position1 == 3'(j)));
    end
  end

  assign point_occupied = (move_far ? 5'd0 : (occupied >> shift)) | opened;

  // output register
  logic       out_valid;
  logic       out_has_word;
  logic       out_end;
  logic       out_pop;
  logic       out_free;
  logic       write0;
  logic       write1;
  logic [2:0] write_slot0;
  logic [2:0] write_slot1;
  logic [4:0] written;
  logic       collide;
  logic       need_push;
  logic       advance;
  logic       do_point;
  logic       do_shift;
  logic       do_close;

  // a word is read out of the window when it leaves, so it waits one cycle
  // when the write stage is still merging a point into it
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic [2:0] slot;
      slot       = slot_of(4'(base_slot) + 4'(j));
      written[j] = (write0 & (write_slot0 == slot)) | (write1 & (write_slot1 == slot));
    end
  end

  assign collide   = ((leave & ~(leave - 5'd1)) & written) != 5'd0;
  assign need_push = flush_step | (point_step & leave_any);
  assign advance   = head_valid & (~need_push | (out_free & ~(leave_any & collide)));
  assign do_point  = advance & point_step & ~leave_many;
  assign do_shift  = advance & leave_many;
  assign do_close  = advance & flush_step & ~leave_many;
  assign pop       = do_close | (do_point & ~split & ~head_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base        <= 8'd0;
      base_slot   <= 3'd0;
      occupied    <= 5'd0;
      lane0_done  <= 1'b0;
      points_done <= 1'b0;
      late_drop0  <= 1'b0;
      late_drop1  <= 1'b0;
    end else if (clear) begin
      base        <= 8'd0;
      base_slot   <= 3'd0;
      occupied    <= 5'd0;
      lane0_done  <= 1'b0;
      points_done <= 1'b0;
      late_drop0  <= 1'b0;
      late_drop1  <= 1'b0;
    end else begin
      late_drop0 <= do_point & late0;
      late_drop1 <= do_point & late1;

      if (do_close) begin
        base        <= 8'd0;
        base_slot   <= 3'd0;
        occupied    <= 5'd0;
        lane0_done  <= 1'b0;
        points_done <= 1'b0;
      end else if (do_shift) begin
        base      <= base + 8'(leave_first) + 8'd1;
        base_slot <= step_slot;
        occupied  <= occupied >> (leave_first + 3'd1);
      end else if (do_point) begin
        if (move) begin
          base <= lead_word - 8'd4;
        end
        base_slot <= point_slot;
        occupied  <= point_occupied;
        if (split) begin
          lane0_done <= 1'b1;
        end else if (head_last) begin
          points_done <= 1'b1;
        end else begin
          lane0_done <= 1'b0;
        end
      end
    end
  end

  // write stage
  logic        init0;
  logic        init1;
  logic [1:0]  write_sub0;
  logic [1:0]  write_sub1;
  logic        write_fresh0;
  logic        write_fresh1;
  logic [15:0] write_code0;
  logic [15:0] write_code1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write0 <= 1'b0;
      write1 <= 1'b0;
    end else if (clear) begin
      write0 <= 1'b0;
      write1 <= 1'b0;
    end else begin
      write0 <= do_point & keep0 & ~(take1 & same_bin);
      write1 <= do_point & take1;
    end
  end

  // a collision is written once, by lane 1, with the smaller code
  always_ff @(posedge clk) begin
    write_slot0  <= slot0;
    write_slot1  <= slot1;
    write_sub0   <= head_bin0[1:0];
    write_sub1   <= head_bin1[1:0];
    write_fresh0 <= fresh0;
    write_fresh1 <= fresh1;
    write_code0  <= head_code0;
    write_code1  <= (keep0 & same_bin & ~code1_less) ? head_code0 : head_code1;
  end

  assign init0 = write0 & write_fresh0;
  assign init1 = write1 & write_fresh1;

  // window words; a word opened by a point starts empty, so the array needs
  // no reset
  logic [15:0] window [5][4];
  logic [15:0] old0;
  logic [15:0] old1;
  logic [15:0] merged0;
  logic [15:0] merged1;

  assign old0    = window[write_slot0][write_sub0];
  assign old1    = window[write_slot1][write_sub1];
  assign merged0 = (write_fresh0 || write_code0 < old0) ? write_code0 : old0;
  assign merged1 = (write_fresh1 || write_code1 < old1) ? write_code1 : old1;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 5; s++) begin
      for (int i = 0; i < 4; i++) begin
        if (write1 && write_slot1 == 3'(s) && write_sub1 == 2'(i)) begin
          window[s][i] <= merged1;
        end else if (write0 && write_slot0 == 3'(s) && write_sub0 == 2'(i)) begin
          window[s][i] <= merged0;
        end else if ((init0 && write_slot0 == 3'(s)) || (init1 && write_slot1 == 3'(s))) begin
          window[s][i] <= 16'hFFFF;
        end
      end
    end
  end

  // a word that closes its profile is offered first as a word, then as the end
  assign word_valid = out_valid;
  assign word_end   = ~out_has_word;
  assign out_pop    = out_valid & word_ready & ~(out_has_word & out_end);
  assign out_free   = ~out_valid | out_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_has_word <= 1'b0;
      out_end      <= 1'b0;
    end else if (clear) begin
      out_valid    <= 1'b0;
      out_has_word <= 1'b0;
      out_end      <= 1'b0;
    end else if ((do_point || do_shift || do_close) && need_push) begin
      out_valid    <= 1'b1;
      out_has_word <= leave_any;
      out_end      <= do_close;
    end else if (out_pop) begin
      out_valid    <= 1'b0;
      out_has_word <= 1'b0;
      out_end      <= 1'b0;
    end else if (out_valid && word_ready) begin
      out_has_word <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((do_point || do_shift || do_close) && need_push) begin
      word_addr    <= leave_word;
      word_data    <= {window[leave_slot][3], window[leave_slot][2], window[leave_slot][1], window[leave_slot][0]};
      word_short   <= head_short;
      word_damaged <= head_damaged;
    end
  end

endmodule
