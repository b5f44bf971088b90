module cru_resampler (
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

  // the window sits in eight slots indexed by word address mod 8, so a move
  // never shifts data
  localparam int SLOTS = 8;
  localparam int BANKS = 8;
  localparam int BANK_DEPTH = 5;
  localparam int QUEUE_DEPTH = BANKS * BANK_DEPTH;

  // a token issued by the gather reaches the window stage ten cycles later,
  // and one more cycle covers a beat that spends a second cycle in the gather
  localparam int ISSUE_WINDOW = 12;

  // input stage
  logic        in_point0_ok;
  logic        in_point1_ok;
  logic        in_code1_less;

  logic        p_valid;
  logic        p_first;
  logic        p_last;
  logic        p_short;
  logic        p_damaged;
  logic        p_point0;
  logic        p_point1;
  logic [7:0]  p_word0;
  logic [7:0]  p_word1;
  logic [1:0]  p_sub0;
  logic [1:0]  p_sub1;
  logic [15:0] p_code0;
  logic [15:0] p_code1;
  logic [15:0] p_code01;
  logic [8:0]  p_back0;
  logic [8:0]  p_back1;
  logic        p_same_word;
  logic        p_same_bin;
  logic        p_after;
  logic        p_far;
  logic        p_behind;

  assign in_point0_ok  = in_valid & ~in_kind & in_point0;
  assign in_point1_ok  = in_valid & ~in_kind & in_point1;
  assign in_code1_less = in_code1 < in_code0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid   <= 1'b0;
      p_first   <= 1'b0;
      p_last    <= 1'b0;
      p_short   <= 1'b0;
      p_damaged <= 1'b0;
      p_point0  <= 1'b0;
      p_point1  <= 1'b0;
    end else if (clear) begin
      p_valid   <= 1'b0;
      p_first   <= 1'b0;
      p_last    <= 1'b0;
      p_short   <= 1'b0;
      p_damaged <= 1'b0;
      p_point0  <= 1'b0;
      p_point1  <= 1'b0;
    end else begin
      p_valid   <= in_valid;
      p_first   <= in_valid & in_first;
      p_last    <= in_valid & in_last;
      p_short   <= in_short;
      p_damaged <= in_valid & in_damaged;
      p_point0  <= in_point0_ok;
      p_point1  <= in_point1_ok;
    end
  end

  always_ff @(posedge clk) begin
    p_word0     <= in_bin0[9:2];
    p_word1     <= in_bin1[9:2];
    p_sub0      <= in_bin0[1:0];
    p_sub1      <= in_bin1[1:0];
    p_code0     <= in_code0;
    p_code1     <= in_code1;
    p_code01    <= in_code1_less ? in_code1 : in_code0;
    p_back0     <= {1'b0, in_bin0[9:2]} - 9'd4;
    p_back1     <= {1'b0, in_bin1[9:2]} - 9'd4;
    p_same_word <= in_bin1[9:2] == in_bin0[9:2];
    p_same_bin  <= in_bin1 == in_bin0;
    p_after     <= in_bin1[9:2] > in_bin0[9:2];
    p_far       <= {1'b0, in_bin1[9:2]} > {1'b0, in_bin0[9:2]} + 9'd4;
    p_behind    <= {1'b0, in_bin1[9:2]} + 9'd4 < {1'b0, in_bin0[9:2]};
  end

  // window state
  logic [7:0]  base;
  logic [7:0]  base_top;
  logic [SLOTS-1:0] occupied;
  logic        closing;
  logic        close_short;
  logic        close_damaged;
  logic        damaged_acc;
  logic [15:0] ring   [SLOTS][4];
  logic [15:0] shadow [SLOTS][4];

  // window decisions
  logic [7:0]  win_base;
  logic [7:0]  win_top;
  logic [SLOTS-1:0] win_occupied;
  logic [2:0]  slot0;
  logic [2:0]  slot1;
  logic        late0;
  logic        late1;
  logic        keep0;
  logic        keep1;
  logic        inside0;
  logic        inside1;
  logic        move0;
  logic        move1;
  logic [7:0]  slot_word [SLOTS];
  logic [7:0]  next_base;
  logic        fresh0;
  logic        fresh1;
  logic        create0;
  logic        create1;
  logic        spill0;
  logic        kill0;
  logic [SLOTS-1:0] evict;
  logic [SLOTS-1:0] leave;
  logic [SLOTS-1:0] leave_order;
  logic [SLOTS-1:0] next_occupied;
  logic        end_only;
  logic [15:0] old0;
  logic [15:0] old1;
  logic [15:0] value0;
  logic [15:0] value01;
  logic [15:0] value1;
  logic [15:0] value1_single;

  assign win_base     = closing ? 8'd0 : base;
  assign win_top      = closing ? 8'd4 : base_top;
  assign win_occupied = closing ? '0 : occupied;
  assign slot0        = p_word0[2:0];
  assign slot1        = p_word1[2:0];

  // point 0 against the window
  assign late0   = p_point0 & (p_word0 < win_base);
  assign keep0   = p_point0 & ~late0;
  assign inside0 = p_word0 <= win_top;
  assign move0   = keep0 & ~inside0;

  // point 1 against the window as point 0 left it
  assign inside1 = p_word1 <= win_top;
  assign late1   = p_point1 & (move0 ? p_behind : (p_word1 < win_base));
  assign keep1   = p_point1 & ~late1;
  assign move1   = keep1 & (move0 ? p_after : ~inside1);

  assign next_base = move1 ? p_back1[7:0] : (move0 ? p_back0[7:0] : win_base);

  // words that the move pushes out of the window, compared against both
  // possible new bases before the move is known
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic past0;
      logic past1;
      slot_word[j] = {base[7:3] + 5'(3'(j) < base[2:0]), 3'(j)};
      past0        = ~p_back0[8] & (slot_word[j] < p_back0[7:0]);
      past1        = ~p_back1[8] & (slot_word[j] < p_back1[7:0]);
      evict[j]     = win_occupied[j] & (move1 ? past1 : (move0 & past0));
    end
  end

  // a point opens a new word unless its word already holds a point
  assign fresh0  = ~(win_occupied[slot0] & inside0);
  assign fresh1  = (p_same_word & keep0) ? fresh0 : ~(win_occupied[slot1] & inside1);
  assign create0 = keep0 & fresh0;
  assign create1 = keep1 & fresh1 & ~(p_same_word & keep0);
  assign spill0  = create0 & keep1 & p_far;
  assign kill0   = create1 & ~p_same_word & (slot1 == slot0);

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      next_occupied[j] = (win_occupied[j] & ~evict[j])
                       | (create0 & ~spill0 & (slot0 == 3'(j)))
                       | (create1 & (slot1 == 3'(j)));
    end
  end

  // on the cycle after a close every occupied word leaves
  assign leave    = closing ? occupied : evict;
  assign end_only = closing & (occupied == '0);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      leave_order[k] = leave[3'(k) + base[2:0]];
    end
  end

  // minimum merge, both lanes
  assign old0 = ring[slot0][p_sub0];
  assign old1 = ring[slot1][p_sub1];

  assign value0        = (fresh0 || p_code0 < old0) ? p_code0 : old0;
  assign value01       = (fresh0 || p_code01 < old0) ? p_code01 : old0;
  assign value1_single = (fresh1 || p_code1 < old1) ? p_code1 : old1;
  assign value1        = (p_same_bin & keep0) ? value01 : value1_single;

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      for (int i = 0; i < 4; i++) begin
        logic hit0;
        logic hit1;
        logic init;
        hit0 = keep0 & ~kill0 & (slot0 == 3'(j)) & (p_sub0 == 2'(i));
        hit1 = keep1 & (slot1 == 3'(j)) & (p_sub1 == 2'(i));
        init = (create0 & (slot0 == 3'(j))) | (create1 & (slot1 == 3'(j)));
        if (hit1) begin
          ring[j][i] <= value1;
        end else if (hit0) begin
          ring[j][i] <= value0;
        end else if (init) begin
          ring[j][i] <= 16'hFFFF;
        end

        // leaving words are read from here in the next cycle
        if (keep0 && !fresh0 && slot0 == 3'(j) && p_sub0 == 2'(i)) begin
          shadow[j][i] <= value0;
        end else begin
          shadow[j][i] <= ring[j][i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base          <= 8'd0;
      base_top      <= 8'd4;
      occupied      <= '0;
      closing       <= 1'b0;
      close_short   <= 1'b0;
      close_damaged <= 1'b0;
      damaged_acc   <= 1'b0;
      late_drop0    <= 1'b0;
      late_drop1    <= 1'b0;
    end else if (clear) begin
      base          <= 8'd0;
      base_top      <= 8'd4;
      occupied      <= '0;
      closing       <= 1'b0;
      close_short   <= 1'b0;
      close_damaged <= 1'b0;
      damaged_acc   <= 1'b0;
      late_drop0    <= 1'b0;
      late_drop1    <= 1'b0;
    end else begin
      base       <= next_base;
      base_top   <= next_base + 8'd4;
      occupied   <= next_occupied;
      closing    <= p_last;
      late_drop0 <= late0;
      late_drop1 <= late1;

      // damage is gathered over the profile and handed over with its close
      if (p_last) begin
        close_short   <= p_short;
        close_damaged <= (damaged_acc & ~p_first) | p_damaged;
        damaged_acc   <= 1'b0;
      end else if (p_valid) begin
        damaged_acc <= (damaged_acc & ~p_first) | p_damaged;
      end
    end
  end

  // retire stage: leaving words in address order, then the spilled word
  logic             x_valid;
  logic [SLOTS-1:0] x_order;
  logic [7:0]       x_base;
  logic             x_end;
  logic             x_end_only;
  logic             x_short;
  logic             x_damaged;
  logic             x_spill;
  logic [7:0]       x_spill_word;
  logic [1:0]       x_spill_sub;
  logic [15:0]      x_spill_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid    <= 1'b0;
      x_order    <= '0;
      x_base     <= 8'd0;
      x_end      <= 1'b0;
      x_end_only <= 1'b0;
      x_short    <= 1'b0;
      x_damaged  <= 1'b0;
      x_spill    <= 1'b0;
    end else if (clear) begin
      x_valid    <= 1'b0;
      x_order    <= '0;
      x_base     <= 8'd0;
      x_end      <= 1'b0;
      x_end_only <= 1'b0;
      x_short    <= 1'b0;
      x_damaged  <= 1'b0;
      x_spill    <= 1'b0;
    end else begin
      x_valid    <= (leave != '0) | closing | spill0;
      x_order    <= leave_order;
      x_base     <= base;
      x_end      <= closing;
      x_end_only <= end_only;
      x_short    <= close_short;
      x_damaged  <= close_damaged;
      x_spill    <= spill0;
    end
  end

  always_ff @(posedge clk) begin
    x_spill_word <= p_word0;
    x_spill_sub  <= p_sub0;
    x_spill_code <= p_code0;
  end

  // queue positions of this cycle's entries
  logic [2:0]       tail;
  logic [2:0]       order_pos [SLOTS];
  logic [SLOTS-1:0] order_last;
  logic [3:0]       word_count;
  logic [2:0]       spill_pos;
  logic [3:0]       push_count;
  logic [7:0]       order_addr [SLOTS];
  logic [63:0]      spill_data;

  always_comb begin
    logic [2:0] running;
    running = 3'd0;
    for (int k = 0; k < SLOTS; k++) begin
      order_pos[k] = running;
      running      = running + 3'(x_order[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      order_last[k] = x_order[k] & ((x_order >> (k + 1)) == '0);
      order_addr[k] = x_base + 8'(k);
    end
  end

  always_comb begin
    word_count = 4'd0;
    for (int k = 0; k < SLOTS; k++) begin
      word_count = word_count + 4'(x_order[k]);
    end
  end

  assign spill_pos  = word_count[2:0] + 3'(x_end_only);
  assign push_count = x_valid ? word_count + 4'(x_end_only) + 4'(x_spill) : 4'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      spill_data[16*i +: 16] = (x_spill_sub == 2'(i)) ? x_spill_code : 16'hFFFF;
    end
  end

  // bank write, at most one entry a bank per cycle
  logic [BANKS-1:0] bank_write;
  logic [63:0]      bank_data     [BANKS];
  logic [7:0]       bank_addr     [BANKS];
  logic [BANKS-1:0] bank_has_word;
  logic [BANKS-1:0] bank_end;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [SLOTS-1:0] pick_order;
      logic [SLOTS-1:0] pick_slot;
      logic             pick_spill;
      logic             pick_end_only;
      for (int k = 0; k < SLOTS; k++) begin
        pick_order[k] = x_valid & x_order[k] & (tail + order_pos[k] == 3'(b));
      end
      for (int j = 0; j < SLOTS; j++) begin
        pick_slot[j] = pick_order[3'(j) - x_base[2:0]];
      end
      pick_spill    = x_valid & x_spill & (tail + spill_pos == 3'(b));
      pick_end_only = x_valid & x_end_only & (tail == 3'(b));

      bank_write[b]    = (pick_order != '0) | pick_spill | pick_end_only;
      bank_has_word[b] = (pick_order != '0) | pick_spill;
      bank_end[b]      = pick_end_only | (x_end & ((pick_order & order_last) != '0));
      bank_data[b]     = pick_spill ? spill_data : 64'd0;
      bank_addr[b]     = pick_spill ? x_spill_word : 8'd0;
      for (int j = 0; j < SLOTS; j++) begin
        if (pick_slot[j]) begin
          bank_data[b] = bank_data[b] | {shadow[j][3], shadow[j][2], shadow[j][1], shadow[j][0]};
        end
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (pick_order[k]) begin
          bank_addr[b] = bank_addr[b] | order_addr[k];
        end
      end
    end
  end

  // retire queue
  logic [63:0]  queue_data     [QUEUE_DEPTH];
  logic [7:0]   queue_addr     [QUEUE_DEPTH];
  logic         queue_has_word [QUEUE_DEPTH];
  logic         queue_end      [QUEUE_DEPTH];
  logic         queue_short    [QUEUE_DEPTH];
  logic         queue_damaged  [QUEUE_DEPTH];
  logic [2:0]   write_index [BANKS];
  logic [2:0]   read_index  [BANKS];
  logic [2:0]   head;
  logic [5:0]   queue_count;
  logic         pop;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < BANK_DEPTH; e++) begin
        if (bank_write[b] && write_index[b] == 3'(e)) begin
          queue_data[b * BANK_DEPTH + e]     <= bank_data[b];
          queue_addr[b * BANK_DEPTH + e]     <= bank_addr[b];
          queue_has_word[b * BANK_DEPTH + e] <= bank_has_word[b];
          queue_end[b * BANK_DEPTH + e]      <= bank_end[b];
          queue_short[b * BANK_DEPTH + e]    <= x_short;
          queue_damaged[b * BANK_DEPTH + e]  <= x_damaged;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail        <= 3'd0;
      head        <= 3'd0;
      queue_count <= 6'd0;
      for (int b = 0; b < BANKS; b++) begin
        write_index[b] <= 3'd0;
        read_index[b]  <= 3'd0;
      end
    end else if (clear) begin
      tail        <= 3'd0;
      head        <= 3'd0;
      queue_count <= 6'd0;
      for (int b = 0; b < BANKS; b++) begin
        write_index[b] <= 3'd0;
        read_index[b]  <= 3'd0;
      end
    end else begin
      tail        <= tail + push_count[2:0];
      queue_count <= queue_count + 6'(push_count) - 6'(pop);
      for (int b = 0; b < BANKS; b++) begin
        if (bank_write[b]) begin
          write_index[b] <= (write_index[b] == 3'(BANK_DEPTH - 1)) ? 3'd0 : write_index[b] + 3'd1;
        end
      end
      if (pop) begin
        head             <= head + 3'd1;
        read_index[head] <= (read_index[head] == 3'(BANK_DEPTH - 1)) ? 3'd0 : read_index[head] + 3'd1;
      end
    end
  end

  // a word that closes its profile is offered first as a word, then as the end
  logic        out_valid;
  logic        out_has_word;
  logic        out_end;
  logic        out_done;
  logic [5:0]  head_entry;

  assign out_done   = out_valid & word_ready & (~out_has_word | ~out_end);
  assign pop        = (queue_count != 6'd0) & (~out_valid | out_done);
  assign head_entry = 6'(head) * 6'(BANK_DEPTH) + 6'(read_index[head]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_has_word <= 1'b0;
      out_end      <= 1'b0;
      word_short   <= 1'b0;
      word_damaged <= 1'b0;
    end else if (clear) begin
      out_valid    <= 1'b0;
      out_has_word <= 1'b0;
      out_end      <= 1'b0;
      word_short   <= 1'b0;
      word_damaged <= 1'b0;
    end else if (pop) begin
      out_valid    <= 1'b1;
      out_has_word <= queue_has_word[head_entry];
      out_end      <= queue_end[head_entry];
      word_short   <= queue_short[head_entry];
      word_damaged <= queue_damaged[head_entry];
    end else if (out_done) begin
      out_valid    <= 1'b0;
      out_has_word <= 1'b0;
      out_end      <= 1'b0;
    end else if (out_valid && word_ready) begin
      out_has_word <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      word_addr <= queue_addr[head_entry];
      word_data <= queue_data[head_entry];
    end
  end

  assign word_valid = out_valid;
  assign word_end   = ~out_has_word;

  // every entry that can still reach the queue must have a place in it. a
  // token in flight adds at most two, because a close rides on the last word
  // and takes an entry of its own only when no word is left.
  logic [5:0]              alive;
  logic [1:0]              born;
  logic [ISSUE_WINDOW-2:0] allow_history;
  logic [3:0]              allow_count;
  logic                    allow_next;
  logic [6:0]              demand;

  assign demand     = 7'(alive) + 7'(born) + 7'(closing) + 7'({allow_count, 1'b0}) + 7'd2;
  assign allow_next = demand <= 7'(QUEUE_DEPTH);

  // entries opened by the window stage are added one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive         <= 6'd0;
      born          <= 2'd0;
      allow_history <= '0;
      allow_count   <= 4'd0;
      issue_allow   <= 1'b0;
    end else if (clear) begin
      alive         <= 6'd0;
      born          <= 2'd0;
      allow_history <= '0;
      allow_count   <= 4'd0;
      issue_allow   <= 1'b0;
    end else begin
      born          <= 2'(create0) + 2'(create1) + 2'(end_only);
      alive         <= alive + 6'(born) - 6'(pop);
      allow_history <= {allow_history[ISSUE_WINDOW-3:0], issue_allow};
      allow_count   <= allow_count + 4'(allow_next) - 4'(allow_history[ISSUE_WINDOW-2]);
      issue_allow   <= allow_next;
    end
  end

endmodule
