module cru_resampler #(
  parameter int LANES  = 1,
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
  input  logic [1:0]  issue_tokens,
  input  logic [1:0]  issue_reserve,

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
  localparam int DEPTH = 14;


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
  // A token issued in cycle t is counted in fill from cycle t + FLIGHT on, or earlier, so the
  // history holds the tokens issued in the last FLIGHT - 1 cycles. The decision made now governs
  // the issue of the next cycle, and the tokens of this cycle are not in the history yet, so
  // issue_reserve counts both.
  localparam int TOKEN_BITS = (LANES == 1) ? 2 : 1;

  logic [TOKEN_BITS-1:0] allow_history [FLIGHT-1];
  logic [4:0]            allow_count;
  logic                  allow_next;

  assign allow_next = 7'(allow_count) + 7'(fill) + 7'(issue_reserve) <= 7'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allow_history <= '{default: '0};
      allow_count   <= 5'd0;
      issue_allow   <= 1'b0;
    end else if (clear) begin
      allow_history <= '{default: '0};
      allow_count   <= 5'd0;
      issue_allow   <= 1'b0;
    end else begin
      allow_history[0] <= TOKEN_BITS'(issue_tokens);
      for (int i = 1; i < FLIGHT - 1; i++) begin
        allow_history[i] <= allow_history[i - 1];
      end
      allow_count <= allow_count + 5'(issue_tokens) - 5'(allow_history[FLIGHT-2]);
      issue_allow <= allow_next;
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

  // limit j is base + 4 + j, kept in registers of its own so that the
  // window compares start straight from flops
  // window position: words base to base + 4 sit in slots base_slot onwards,
  // modulo five, and a word flag is set while the word holds a point
  logic [7:0] base;
  logic [8:0] limit [5];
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

  // a > b as a prefix tree
  function automatic logic greater(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] above;
    logic [8:0] equal;
    above = a & ~b;
    equal = ~(a ^ b);
    for (int span = 1; span < 9; span = span * 2) begin
      for (int i = 8; i >= span; i--) begin
        above[i] = above[i] | (equal[i] & above[i - span]);
        equal[i] = equal[i] & equal[i - span];
      end
    end
    return above[8];
  endfunction

  // the lane relations are made for the held token and for the arriving one
  // side by side, and the head only selects, so that the head select does
  // not sit in front of them
  function automatic logic [2:0] relation(input logic [7:0] first, input logic [7:0] second);
    relation[2] = greater({1'b0, first}, {1'b0, second} + 9'd4);
    relation[1] = greater({1'b0, second}, {1'b0, first} + 9'd4);
    relation[0] = ~greater({1'b0, first}, {1'b0, second});
  endfunction

  logic [2:0] held_relation;
  logic [2:0] input_relation;

  assign held_relation  = relation(held_bin0[9:2], held_bin1[9:2]);
  assign input_relation = relation(in_bin0[9:2], in_bin1[9:2]);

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
  assign lane1_behind = held ? held_relation[2] : input_relation[2];
  assign lane1_far    = held ? held_relation[1] : input_relation[1];
  assign lane1_ahead  = held ? held_relation[0] : input_relation[0];
  assign same_bin     = head_bin1 == head_bin0;
  assign code1_less   = head_code1 < head_code0;

  // points against the window
  logic       left0;
  logic       left1;
  logic       point_step;
  logic       flush_step;
  logic [3:0] offset0;
  logic [3:0] offset1;
  logic       before0;
  logic       before1;
  logic [4:0] beyond0;
  logic [4:0] beyond1;
  logic       keep0;
  logic       keep1;
  logic       split;
  logic       take1;
  logic       late0;
  logic       late1;
  logic       lead1;
  logic       move;
  logic       move_far;
  logic       fresh0;
  logic       fresh1;
  logic [7:0] reach;

  assign left0      = head_point0 & ~lane0_done & ~points_done;
  assign left1      = head_point1 & ~points_done;
  assign point_step = head_valid & (left0 | left1);
  assign flush_step = head_valid & head_last & ~left0 & ~left1;

  // word positions are compared with the window edges directly, so that no
  // subtraction sits in front of the decision; bit j of beyond is set when
  // the word lies more than j + 4 words past the base
  assign offset0 = word0[3:0] - base[3:0];
  assign offset1 = word1[3:0] - base[3:0];
  if (LANES == 1) begin : g_edges_one
    assign before0 = greater({1'b0, base}, {1'b0, word0});
    assign before1 = greater({1'b0, base}, {1'b0, word1});

    always_comb begin
      for (int j = 0; j < 5; j++) begin
        beyond0[j] = greater({1'b0, word0}, limit[j]);
        beyond1[j] = greater({1'b0, word1}, limit[j]);
      end
    end
  end else begin : g_edges_two
    // With both lanes live, the head select and its fanout in front of these compares sat on
    // the worst placed paths of the window decision (3_place timing, func, slow corner: -0.773 ns
    // from held, -0.617 ns from a binner's output). The held and the arriving token are compared
    // side by side, as the lane relations are, and the head only selects the results.
    logic       held_before0;
    logic       held_before1;
    logic       input_before0;
    logic       input_before1;
    logic [4:0] held_beyond0;
    logic [4:0] held_beyond1;
    logic [4:0] input_beyond0;
    logic [4:0] input_beyond1;

    assign held_before0  = greater({1'b0, base}, {1'b0, held_bin0[9:2]});
    assign held_before1  = greater({1'b0, base}, {1'b0, held_bin1[9:2]});
    assign input_before0 = greater({1'b0, base}, {1'b0, in_bin0[9:2]});
    assign input_before1 = greater({1'b0, base}, {1'b0, in_bin1[9:2]});

    always_comb begin
      for (int j = 0; j < 5; j++) begin
        held_beyond0[j]  = greater({1'b0, held_bin0[9:2]}, limit[j]);
        held_beyond1[j]  = greater({1'b0, held_bin1[9:2]}, limit[j]);
        input_beyond0[j] = greater({1'b0, in_bin0[9:2]}, limit[j]);
        input_beyond1[j] = greater({1'b0, in_bin1[9:2]}, limit[j]);
      end
    end

    assign before0 = held ? held_before0 : input_before0;
    assign before1 = held ? held_before1 : input_before1;
    assign beyond0 = held ? held_beyond0 : input_beyond0;
    assign beyond1 = held ? held_beyond1 : input_beyond1;
  end

  // lane 1 is judged against the window that lane 0 leaves. when lane 0 would
  // open a word that lane 1 then pushes out, the lanes take a step each.
  assign keep0 = left0 & ~before0;
  assign keep1 = left1 & ~before1 & ~(left0 & lane1_behind);
  assign split = keep0 & keep1 & lane1_far;
  assign take1 = keep1 & ~split;
  assign late0 = left0 & before0;
  assign late1 = left1 & ~keep1;

  assign lead1       = take1 & (lane1_ahead | ~keep0);
  assign move        = (keep0 & beyond0[0]) | (take1 & beyond1[0]);
  assign move_far    = (keep0 & beyond0[4]) | (take1 & beyond1[4]);

  assign reach     = {3'd0, occupied};
  assign fresh0    = beyond0[0] | ~reach[offset0[2:0]];
  assign fresh1    = beyond1[0] | ~reach[offset1[2:0]];

  // the words that the points pass form a run from the base, so the leaving
  // words are the occupied ones under a mask that fills from bit 0
  logic [4:0] leave_mask;
  logic [4:0] leaving;
  logic [2:0] point_slot;
  logic [4:0] point_occupied;
  logic [4:0] opened;
  logic [2:0] slot0;
  logic [2:0] slot1;
  logic [2:0] near0;
  logic [2:0] near1;
  logic [2:0] lead_slot;

  assign leave_mask = flush_step ? 5'b11111 : (({5{keep0}} & beyond0) | ({5{take1}} & beyond1));
  assign leaving    = leave_mask & occupied;

  // a kept point lies at most eight words past the base unless the whole
  // window is replaced, and then the slots start again at zero. each lane is
  // worked out as the one that leads a move, and the decision only selects.
  logic [2:0] slot_at [10];
  logic [2:0] relative0;
  logic [2:0] relative1;
  logic [4:0] stay_occupied;
  logic [4:0] lead0_occupied;
  logic [4:0] lead1_occupied;
  logic [7:0] lead0_base;
  logic [7:0] lead1_base;
  logic [8:0] lead0_limit [5];
  logic [8:0] lead1_limit [5];
  logic [8:0] lead_limit [5];
  logic [2:0] lead0_slot;
  logic [2:0] lead1_slot;

  assign relative0 = word0[2:0] - word1[2:0] + 3'd4;
  assign relative1 = word1[2:0] - word0[2:0] + 3'd4;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      slot_at[k] = slot_of(4'(base_slot) + 4'(k));
    end
  end

  assign near0      = slot_at[offset0];
  assign near1      = slot_at[offset1];
  assign slot0      = move_far ? (lead1 ? relative0 : 3'd4) : near0;
  assign slot1      = move_far ? (lead1 ? 3'd4 : relative1) : near1;
  assign lead0_slot = slot_at[offset0 + 4'd1];
  assign lead1_slot = slot_at[offset1 + 4'd1];
  assign lead_slot  = lead1 ? lead1_slot : lead0_slot;
  assign point_slot = move_far ? 3'd0 : (move ? lead_slot : base_slot);
  assign lead0_base = word0 - 8'd4;
  assign lead1_base = word1 - 8'd4;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      lead0_limit[j] = {1'b0, word0} + 9'(j);
      lead1_limit[j] = {1'b0, word1} + 9'(j);
      lead_limit[j]  = ({9{lead1}} & lead1_limit[j]) | ({9{~lead1}} & lead0_limit[j]);
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      opened[j]         = (keep0 & (offset0[2:0] == 3'(j))) | (take1 & (offset1[2:0] == 3'(j)));
      lead0_occupied[j] = (j == 4) | (take1 & (relative1 == 3'(j)));
      lead1_occupied[j] = (j == 4) | (keep0 & (relative0 == 3'(j)));
    end
  end

  assign stay_occupied = occupied | opened;

  always_comb begin
    if (!move) begin
      point_occupied = stay_occupied;
    end else if (lead1) begin
      point_occupied = lead1_occupied | (move_far ? 5'd0 : occupied >> (offset1[2:0] - 3'd4));
    end else begin
      point_occupied = lead0_occupied | (move_far ? 5'd0 : occupied >> (offset0[2:0] - 3'd4));
    end
  end

  // retire queue: every leaving word is copied into a store of its own
  // window slot, and a queue of slot numbers and profile ends keeps the order
  localparam int ORDER = 8;

  logic        write0;
  logic        write1;
  logic [2:0]  write_slot0;
  logic [2:0]  write_slot1;
  logic [4:0]  pending;
  logic [2:0]  order_slot    [ORDER];
  logic        order_end     [ORDER];
  logic        end_held;
  logic        end_short;
  logic        end_damaged;
  logic [3:0]  order_write;
  logic [3:0]  order_read;
  logic [3:0]  order_fill;
  logic [2:0]  first_word;
  logic [2:0]  rank [5];
  logic [2:0]  occupied_count;
  logic [2:0]  candidate_slot [6];
  logic [4:0]  blocked_word;
  logic        blocked;
  logic [4:0]  pending_set;
  logic        word_take;
  logic        advance;
  logic        do_point;
  logic        do_close;

  assign order_fill = order_write - order_read;

  // rank of each occupied word among the occupied words below it
  always_comb begin
    logic [2:0] count;
    count      = 3'd0;
    first_word = 3'd0;
    for (int j = 4; j >= 0; j--) begin
      if (occupied[j]) begin
        first_word = 3'(j);
      end
    end
    for (int j = 0; j < 5; j++) begin
      rank[j] = count;
      count   = count + 3'(occupied[j]);
    end
    occupied_count = count;
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      candidate_slot[k] = 3'd0;
      for (int j = 0; j < 5; j++) begin
        if (occupied[j] && rank[j] == 3'(k)) begin
          candidate_slot[k] = slot_at[j];
        end
      end
    end
  end

  // a leaving word needs its slot store free, and a close waits while the
  // end before it is queued. the queue then never holds more than five words
  // and one end, so it needs no count of its own.
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      blocked_word[j] = occupied[j] & pending[slot_at[j]];
    end
  end

  assign blocked       = ((leave_mask & blocked_word) != 5'd0) | (flush_step & end_held);
  assign advance       = head_valid & ~blocked;
  assign do_point      = advance & point_step;
  assign do_close      = advance & flush_step;
  assign pop           = do_close | (do_point & ~split & ~head_last);

  // the pointers after each possible cut are made from registers, and the
  // leave mask only selects one of them
  logic [6:0] cut;
  logic [3:0] cut_pushes [7];
  logic [3:0] write_cut;

  always_comb begin
    cut[0] = ~leave_mask[0];
    for (int c = 1; c < 5; c++) begin
      cut[c] = leave_mask[c - 1] & ~leave_mask[c];
    end
    cut[5] = leave_mask[4] & ~flush_step;
    cut[6] = flush_step;
    for (int c = 0; c < 5; c++) begin
      cut_pushes[c] = 4'(rank[c]);
    end
    cut_pushes[5] = 4'(occupied_count);
    cut_pushes[6] = 4'(occupied_count) + 4'd1;
  end

  always_comb begin
    write_cut = 4'd0;
    for (int c = 0; c < 7; c++) begin
      write_cut = write_cut | ({4{cut[c]}} & (order_write + cut_pushes[c]));
    end
  end

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      pending_set[s] = 1'b0;
      for (int j = 0; j < 5; j++) begin
        if (leaving[j] && slot_at[j] == 3'(s)) begin
          pending_set[s] = advance;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base        <= 8'd0;
      base_slot   <= 3'd0;
      occupied    <= 5'd0;
      lane0_done  <= 1'b0;
      points_done <= 1'b0;
      late_drop0  <= 1'b0;
      late_drop1  <= 1'b0;
      for (int j = 0; j < 5; j++) begin
        limit[j] <= 9'(j + 4);
      end
    end else if (clear) begin
      base        <= 8'd0;
      base_slot   <= 3'd0;
      occupied    <= 5'd0;
      lane0_done  <= 1'b0;
      points_done <= 1'b0;
      late_drop0  <= 1'b0;
      late_drop1  <= 1'b0;
      for (int j = 0; j < 5; j++) begin
        limit[j] <= 9'(j + 4);
      end
    end else begin
      late_drop0 <= do_point & late0;
      late_drop1 <= do_point & late1;

      if (do_close) begin
        base        <= 8'd0;
        base_slot   <= 3'd0;
        occupied    <= 5'd0;
        lane0_done  <= 1'b0;
        points_done <= 1'b0;
        for (int j = 0; j < 5; j++) begin
          limit[j] <= 9'(j + 4);
        end
      end else if (do_point) begin
        if (move) begin
          base <= lead1 ? lead1_base : lead0_base;
          limit <= lead_limit;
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
  logic [15:0] window_next [5][4];

  if (LANES == 1) begin : g_merge_one
    logic [15:0] old0;
    logic [15:0] old1;
    logic [15:0] merged0;
    logic [15:0] merged1;

    assign old0    = window[write_slot0][write_sub0];
    assign old1    = window[write_slot1][write_sub1];
    assign merged0 = (write_fresh0 || write_code0 < old0) ? write_code0 : old0;
    assign merged1 = (write_fresh1 || write_code1 < old1) ? write_code1 : old1;

    always_comb begin
      for (int s = 0; s < 5; s++) begin
        for (int i = 0; i < 4; i++) begin
          if (write1 && write_slot1 == 3'(s) && write_sub1 == 2'(i)) begin
            window_next[s][i] = merged1;
          end else if (write0 && write_slot0 == 3'(s) && write_sub0 == 2'(i)) begin
            window_next[s][i] = merged0;
          end else if ((init0 && write_slot0 == 3'(s)) || (init1 && write_slot1 == 3'(s))) begin
            window_next[s][i] = 16'hFFFF;
          end else begin
            window_next[s][i] = window[s][i];
          end
        end
      end
    end
  end else begin : g_merge_two
    // With both lanes writing, reading the written word out of all twenty window words in front
    // of the compare missed the clock at placement (3_place timing, func, slow corner: -1.208 ns
    // from hit1 through the read and the compare to pending_data). The written words are decoded
    // a cycle early, and each slot keeps its own copy of each lane's code, and reads and compares
    // the written word within the slot, so that neither the read nor the code crosses the window
    // in front of the compare. A lane writes into its near slot, or on a far move into slot 4 or
    // the slot of its distance from the other lane, so a copy loads whenever its slot is one of
    // these; that does not wait for the window decision, and the copy of the slot written is
    // always fresh.
    logic [3:0]  hit0 [5];
    logic [3:0]  hit1 [5];
    logic [15:0] code0_at [5];
    logic [15:0] code1_at [5];
    logic [15:0] old0_at [5];
    logic [15:0] old1_at [5];
    logic [4:0]  less0;
    logic [4:0]  less1;

    always_ff @(posedge clk) begin
      for (int s = 0; s < 5; s++) begin
        for (int i = 0; i < 4; i++) begin
          hit0[s][i] <= slot0 == 3'(s) && head_bin0[1:0] == 2'(i);
          hit1[s][i] <= slot1 == 3'(s) && head_bin1[1:0] == 2'(i);
        end
        if (near0 == 3'(s) || relative0 == 3'(s) || s == 4) begin
          code0_at[s] <= head_code0;
        end
        if (near1 == 3'(s) || relative1 == 3'(s) || s == 4) begin
          code1_at[s] <= (keep0 & same_bin & ~code1_less) ? head_code0 : head_code1;
        end
      end
    end

    always_comb begin
      for (int s = 0; s < 5; s++) begin
        old0_at[s] = 16'd0;
        old1_at[s] = 16'd0;
        for (int i = 0; i < 4; i++) begin
          old0_at[s] = old0_at[s] | ({16{hit0[s][i]}} & window[s][i]);
          old1_at[s] = old1_at[s] | ({16{hit1[s][i]}} & window[s][i]);
        end
        less0[s] = code0_at[s] < old0_at[s];
        less1[s] = code1_at[s] < old1_at[s];
      end
    end

    always_comb begin
      for (int s = 0; s < 5; s++) begin
        for (int i = 0; i < 4; i++) begin
          if (write1 && hit1[s][i]) begin
            window_next[s][i] = (write_fresh1 || less1[s]) ? code1_at[s] : window[s][i];
          end else if (write0 && hit0[s][i]) begin
            window_next[s][i] = (write_fresh0 || less0[s]) ? code0_at[s] : window[s][i];
          end else if ((init0 && hit0[s] != 4'd0) || (init1 && hit1[s] != 4'd0)) begin
            window_next[s][i] = 16'hFFFF;
          end else begin
            window_next[s][i] = window[s][i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  // slot stores follow their window word until it leaves, taking the value
  // that the write stage merges in the same cycle, so a leaving word never
  // waits for a merge
  logic [63:0] pending_data [5];
  logic [7:0]  pending_addr [5];
  logic [7:0]  slot_addr [5];

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      slot_addr[s] = base + 8'(slot_of(4'(s) + 4'd5 - 4'(base_slot)));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 5; s++) begin
      if (!pending[s]) begin
        pending_data[s] <= {window_next[s][3], window_next[s][2], window_next[s][1], window_next[s][0]};
        pending_addr[s] <= slot_addr[s];
      end
    end
  end

  // queue entries beyond the fill are written with the words that would
  // leave next, so that the window decision only moves the write pointer
  logic [2:0] head_slot;
  logic [3:0] read_next;
  logic [3:0] fill_kept;
  logic [4:0] pending_free;
  logic [2:0] entry_slot    [ORDER];
  logic       entry_end     [ORDER];

  assign word_take    = word_valid & word_ready;
  assign pending_free = (word_take && !word_end) ? 5'd1 << head_slot : 5'd0;
  assign read_next    = order_read + 4'(word_take);
  assign fill_kept    = order_fill - 4'(word_take);

  always_comb begin
    for (int e = 0; e < ORDER; e++) begin
      logic [2:0] offset;
      offset = 3'(e) - order_write[2:0];
      if (offset < 3'd6 && 4'(offset) + order_fill < 4'(ORDER)) begin
        entry_slot[e] = candidate_slot[offset];
        entry_end[e]  = offset == occupied_count;
      end else begin
        entry_slot[e] = order_slot[e];
        entry_end[e]  = order_end[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    order_slot <= entry_slot;
    order_end  <= entry_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= 4'd0;
      order_read  <= 4'd0;
      end_held    <= 1'b0;
      pending     <= 5'd0;
      word_valid  <= 1'b0;
      word_end    <= 1'b0;
    end else if (clear) begin
      order_write <= 4'd0;
      order_read  <= 4'd0;
      end_held    <= 1'b0;
      pending     <= 5'd0;
      word_valid  <= 1'b0;
      word_end    <= 1'b0;
    end else begin
      if (advance) begin
        order_write <= write_cut;
      end
      order_read <= read_next;
      end_held   <= (end_held & ~(word_take & word_end)) | do_close;
      pending    <= (pending & ~pending_free) | pending_set;
      word_valid <= (fill_kept != 4'd0) | (advance & (flush_step | (leaving != 5'd0)));
      if (fill_kept == 4'd0) begin
        word_end <= occupied == 5'd0;
      end else begin
        word_end <= order_end[read_next[2:0]];
      end
    end
  end

  // the end flags follow the head token until its close is queued
  always_ff @(posedge clk) begin
    if (!end_held) begin
      end_short   <= head_short;
      end_damaged <= head_damaged;
    end
  end

  // the slot and end limits keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (rst_n && !clear && advance) begin
      assert (write_cut - order_read <= 4'(ORDER));
    end
  end

  // the head entry is decoded into registers, so only the data passes a
  // slot select on its way out. when the queue runs empty, the head is the
  // first word that the window decision may retire in this cycle.
  always_ff @(posedge clk) begin
    if (fill_kept == 4'd0) begin
      head_slot    <= candidate_slot[0];
      word_addr    <= base + 8'(first_word);
      word_short   <= head_short;
      word_damaged <= head_damaged;
    end else begin
      head_slot    <= order_slot[read_next[2:0]];
      word_addr    <= pending_addr[order_slot[read_next[2:0]]];
      word_short   <= end_short;
      word_damaged <= end_damaged;
    end
  end

  assign word_data = pending_data[head_slot];

  // pending_addr and pending_data have five entries behind a three-bit slot index. The slot that
  // the head-entry decode reads, and so the head slot of the next cycle, names one of them in every
  // cycle out of reset, and so does the head slot of a valid word
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert ((fill_kept == 4'd0 ? candidate_slot[0] : order_slot[read_next[2:0]]) < 3'd5);
      if (word_valid) begin
        assert (head_slot < 3'd5);
      end
    end
  end

endmodule
