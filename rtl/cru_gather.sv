module cru_gather #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_mode,

  input  logic        tok_valid,
  input  logic        tok_kind,
  input  logic        tok_first,
  input  logic        tok_last,
  input  logic        tok_short,
  input  logic        tok_damaged,
  input  logic        peak0,
  input  logic        peak1,
  input  logic [5:0]  cx,
  input  logic [5:0]  fx0,
  input  logic [4:0]  cy0,
  input  logic [10:0] fy0,
  input  logic [4:0]  cy1,
  input  logic [10:0] fy1,
  output logic        tok_ready,

  input  logic        issue_allow,
  output logic [1:0]  issue_tokens,
  output logic [1:0]  issue_reserve,

  input  logic        grid_write,
  input  logic [10:0] grid_node,
  input  logic [40:0] grid_data,
  input  logic        grid_clear_write,
  input  logic [7:0]  grid_clear_addr,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic [7:0]  bist_cmp_addr,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail,
  output logic [63:0] bist_fail_addr,

  output logic        out_valid,
  output logic        out_kind,
  output logic        out_first,
  output logic        out_last,
  output logic        out_short,
  output logic        out_damaged,
  output logic        out_peak0,
  output logic        out_peak1,
  output logic [5:0]  out_fx0,
  output logic [5:0]  out_fx1,
  output logic [10:0] out_fy0,
  output logic [10:0] out_fy1,
  output logic [40:0] out_n00_l0,
  output logic [40:0] out_n10_l0,
  output logic [40:0] out_n01_l0,
  output logic [40:0] out_n11_l0,
  output logic [40:0] out_n00_l1,
  output logic [40:0] out_n10_l1,
  output logic [40:0] out_n01_l1,
  output logic [40:0] out_n11_l1,

  output logic        issue_first,
  output logic        issue_busy,
  output logic        conflict
);

  localparam int BANKS = 8;
  localparam int NODE_WIDTH = 41;

  // lane requests per row residue
  logic [4:0]  lane_cy [2];
  logic        lane_need [2];
  logic [1:0]  residue_low [2];
  logic [1:0]  residue_high [2];
  logic [2:0]  row_low [2];
  logic [2:0]  row_high [2];
  logic [3:0]  request [2];
  logic [2:0]  request_row [2][4];
  logic [3:0]  row_clash;
  logic        rows_conflict;

  // issue control
  logic        issue;
  logic        two_cycle;
  logic        second_half;
  logic        use_lane0;
  logic        use_lane1;
  logic        first_issue;
  logic        first_free;
  logic        second_half_next;
  logic        profile_open;
  logic [4:0]  column_even;
  logic [4:0]  column_odd;

  // bank pins
  logic [BANKS-1:0]      bank_read;
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0]      bank_men;
  logic [BANKS-1:0]      bank_wen;
  logic [7:0]            bank_addr [BANKS];
  logic [NODE_WIDTH-1:0] bank_rdata [BANKS];

  // grid write, registered
  logic                  write_pending;
  logic                  write_all;
  logic [2:0]            write_bank;
  logic [7:0]            write_addr;
  logic [NODE_WIDTH-1:0] write_data;

  // corner selection per read slot
  logic [1:0]  slot_lane;
  logic [2:0]  slot_bank [2][4];
  logic [1:0]  slot_need;
  logic [1:0]  lane_load;
  logic [2:0]  stage1_bank [2][4];
  logic [1:0]  stage1_need;
  logic [1:0]  stage1_load;
  logic        stage1_valid;
  logic [2:0]  stage2_bank [2][4];
  logic [1:0]  stage2_need;
  logic [1:0]  stage2_load;
  logic        stage2_valid;
  logic [NODE_WIDTH-1:0] corner [2][4];
  logic [NODE_WIDTH-1:0] corner_q [2][4];

  // token fields in flight
  logic [6:0]  stage1_flags;
  logic [5:0]  stage1_fx0;
  logic [10:0] stage1_fy0;
  logic [10:0] stage1_fy1;
  logic [6:0]  stage2_flags;
  logic [5:0]  stage2_fx0;
  logic [10:0] stage2_fy0;
  logic [10:0] stage2_fy1;

  // bank requests
  // Node (cx, cy) is in bank {cy[1:0], cx[0]} at {cy[4:2], cx[5:1]}. A lane
  // reads rows cy and cy + 1, so it needs two row residues at both column
  // parities. A lane without a peak and a close-only token read nothing.
  assign lane_cy[0]   = cy0;
  assign lane_cy[1]   = cy1;
  assign lane_need[0] = peak0 & ~tok_kind;
  assign lane_need[1] = peak1 & ~tok_kind;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      residue_low[l]  = lane_cy[l][1:0];
      residue_high[l] = lane_cy[l][1:0] + 2'd1;
      row_low[l]      = lane_cy[l][4:2];
      row_high[l]     = lane_cy[l][4:2] + 3'(lane_cy[l][1:0] == 2'd3);
      for (int r = 0; r < 4; r++) begin
        request[l][r]     = lane_need[l] & ((residue_low[l] == 2'(r)) | (residue_high[l] == 2'(r)));
        request_row[l][r] = (residue_low[l] == 2'(r)) ? row_low[l] : row_high[l];
      end
    end

    for (int r = 0; r < 4; r++) begin
      row_clash[r] = request[0][r] & request[1][r] & (request_row[0][r] != request_row[1][r]);
    end
  end

  // lanes that need different rows of one residue are exactly the pairs with
  // |cy1 - cy0| >= 3 and (cy1 - cy0) mod 4 != 2
  assign rows_conflict = |row_clash;

  // issue
  // With one lane only the second cycle of a beat sends tokens, both lanes' at
  // once, so the first cycle needs no room in the resampler.
  assign first_free  = (LANES == 1) & ~second_half & ~tok_kind;
  assign issue       = tok_valid & (issue_allow | first_free) & ~bist_en & ~clear;
  assign two_cycle   = (LANES == 1) ? ~tok_kind : rows_conflict;
  assign use_lane0   = ~second_half;
  assign use_lane1   = (LANES == 1) ? second_half : (second_half | ~rows_conflict);
  assign tok_ready   = issue & (second_half | ~two_cycle);
  assign first_issue = issue & ~second_half & tok_first & ~tok_kind;

  assign second_half_next = issue ? ~second_half & two_cycle : second_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half  <= 1'b0;
      profile_open <= 1'b0;
    end else if (clear) begin
      second_half  <= 1'b0;
      profile_open <= 1'b0;
    end else begin
      second_half  <= second_half_next;
      profile_open <= (profile_open | first_issue) & ~(tok_ready & tok_last);
    end
  end

  // tokens for the resampler's issue window
  // issue_tokens are the tokens that this cycle's issue sends, and issue_reserve
  // adds the most that the next cycle's issue can send. With one lane a beat
  // sends two tokens and a close-only token one. With two lanes every issue cycle
  // counts as one token, the first cycle of a conflict beat included.
  generate
    if (LANES == 1) begin : g_tokens_serial
      assign issue_tokens  = tok_ready ? (tok_kind ? 2'd1 : 2'd2) : 2'd0;
      assign issue_reserve = issue_tokens + (second_half_next ? 2'd2 : 2'd1);
    end else begin : g_tokens_parallel
      assign issue_tokens  = {1'b0, tok_valid & issue_allow};
      assign issue_reserve = 2'd2;
    end
  endgenerate

  assign issue_first = first_issue;
  assign issue_busy  = tok_valid & (profile_open | first_issue);
  assign conflict    = issue & second_half;

  // grid write and clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_all     <= 1'b0;
    end else begin
      write_pending <= grid_write | grid_clear_write;
      write_all     <= grid_clear_write;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= {grid_node[7:6], grid_node[0]};
    if (grid_clear_write) begin
      write_addr <= grid_clear_addr;
      write_data <= '0;
    end else begin
      write_addr <= {grid_node[10:8], grid_node[5:1]};
      write_data <= grid_data;
    end
  end

  // bank pins
  // The token flops reach the macro pins through the request logic and this
  // mux alone, which is the one-cycle address path. Keep anything else out.
  // Reads win over a grid write in the same cycle and the write is lost.
  // Grid writes are refused while the pipeline runs, so they never meet.
  assign column_odd  = cx[5:1];
  assign column_even = cx[5:1] + 5'(cx[0]);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b]  = issue & ((use_lane0 & request[0][b / 2]) | (use_lane1 & request[1][b / 2]));
      bank_write[b] = write_pending & (write_all | (write_bank == 3'(b))) & ~bist_en & ~issue;
      bank_men[b]   = bank_read[b] | bank_write[b];
      bank_wen[b]   = bank_write[b];
      if (!issue) begin
        bank_addr[b] = write_addr;
      end else if (use_lane0 && request[0][b / 2]) begin
        bank_addr[b] = {request_row[0][b / 2], (b % 2 == 1) ? column_odd : column_even};
      end else begin
        bank_addr[b] = {request_row[1][b / 2], (b % 2 == 1) ? column_odd : column_even};
      end
    end
  end

  cru_sram_1p #(
    .WIDTH(48),
    .USED (41)
  ) u_grid_bank_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .men           (bank_men[0]),
    .wen           (bank_wen[0]),
    .ren           (bank_read[0]),
    .addr          (bank_addr[0]),
    .wdata         (write_data),
    .rdata         (bank_rdata[0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_cmp_addr (bist_cmp_addr),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[0]),
    .bist_fail_addr(bist_fail_addr[7:0])
  );

  cru_sram_1p #(
    .WIDTH(48),
    .USED (41)
  ) u_grid_bank_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .men           (bank_men[1]),
    .wen           (bank_wen[1]),
    .ren           (bank_read[1]),
    .addr          (bank_addr[1]),
    .wdata         (write_data),
    .rdata         (bank_rdata[1]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_cmp_addr (bist_cmp_addr),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[1]),
    .bist_fail_addr(bist_fail_addr[15:8])
  );

  cru_sram_1p #(
    .WIDTH(48),
    .USED (41)
  ) u_grid_bank_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .men           (bank_men[2]),
    .wen           (bank_wen[2]),
    .ren           (bank_read[2]),
    .addr          (bank_addr[2]),
    .wdata         (write_data),
    .rdata         (bank_rdata[2]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_cmp_addr (bist_cmp_addr),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[2]),
    .bist_fail_addr(bist_fail_addr[23:16])
  );

  cru_sram_1p #(
    .WIDTH(48),
    .USED (41)
  ) u_grid_bank_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .men           (bank_men[3]),
    .wen           (bank_wen[3]),
    .ren           (bank_read[3]),
    .addr          (bank_addr[3]),
    .wdata         (write_data),
    .rdata         (bank_rdata[3]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_cmp_addr (bist_cmp_addr),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[3]),
    .bist_fail_addr(bist_fail_addr[31:24])
  );

  cru_sram_1p #(
    .WIDTH(48),
    .USED (41)
  ) u_grid_bank_4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .men           (bank_men[4]),
    .wen           (bank_wen[4]),
    .ren           (bank_read[4]),
    .addr          (bank_addr[4]),
    .wdata         (write_data),
    .rdata         (bank_rdata[4]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_cmp_addr (bist_cmp_addr),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[4]),
    .bist_fail_addr(bist_fail_addr[39:32])
  );

  cru_sram_1p #(
    .WIDTH(48),
    .USED (41)
  ) u_grid_bank_5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .men           (bank_men[5]),
    .wen           (bank_wen[5]),
    .ren           (bank_read[5]),
    .addr          (bank_addr[5]),
    .wdata         (write_data),
    .rdata         (bank_rdata[5]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_cmp_addr (bist_cmp_addr),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[5]),
    .bist_fail_addr(bist_fail_addr[47:40])
  );

  cru_sram_1p #(
    .WIDTH(48),
    .USED (41)
  ) u_grid_bank_6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .men           (bank_men[6]),
    .wen           (bank_wen[6]),
    .ren           (bank_read[6]),
    .addr          (bank_addr[6]),
    .wdata         (write_data),
    .rdata         (bank_rdata[6]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_cmp_addr (bist_cmp_addr),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[6]),
    .bist_fail_addr(bist_fail_addr[55:48])
  );

  cru_sram_1p #(
    .WIDTH(48),
    .USED (41)
  ) u_grid_bank_7 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .men           (bank_men[7]),
    .wen           (bank_wen[7]),
    .ren           (bank_read[7]),
    .addr          (bank_addr[7]),
    .wdata         (write_data),
    .rdata         (bank_rdata[7]),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_cmp_addr (bist_cmp_addr),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[7]),
    .bist_fail_addr(bist_fail_addr[63:56])
  );

  // corner banks per read slot
  // With LANES = 1 one slot serves lane 0 in the first cycle and lane 1 in
  // the second; with LANES = 2 slot l serves lane l.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_lane[s]    = (LANES == 1) ? second_half : 1'(s);
      slot_bank[s][0] = {residue_low[slot_lane[s]], cx[0]};
      slot_bank[s][1] = {residue_low[slot_lane[s]], ~cx[0]};
      slot_bank[s][2] = {residue_high[slot_lane[s]], cx[0]};
      slot_bank[s][3] = {residue_high[slot_lane[s]], ~cx[0]};
      slot_need[s]    = lane_need[slot_lane[s]];
    end
    lane_load[0] = issue & use_lane0;
    lane_load[1] = issue & use_lane1;
  end

  // read pipeline: issue, bank data flops, crossbar
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_load  <= 2'b00;
      stage2_valid <= 1'b0;
      stage2_load  <= 2'b00;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      stage1_load  <= 2'b00;
      stage2_valid <= 1'b0;
      stage2_load  <= 2'b00;
    end else begin
      stage1_valid <= tok_ready;
      stage1_load  <= lane_load;
      stage2_valid <= stage1_valid;
      stage2_load  <= stage1_load;
    end
  end

  always_ff @(posedge clk) begin
    stage1_bank  <= slot_bank;
    stage1_need  <= slot_need;
    stage2_bank  <= stage1_bank;
    stage2_need  <= stage1_need;
    if (issue) begin
      stage1_flags <= {tok_kind, tok_first, tok_last, tok_short, tok_damaged, lane_need[0], lane_need[1]};
      stage1_fx0   <= fx0;
      stage1_fy0   <= fy0;
      stage1_fy1   <= fy1;
    end
    if (stage1_valid) begin
      stage2_flags <= stage1_flags;
      stage2_fx0   <= stage1_fx0;
      stage2_fy0   <= stage1_fy0;
      stage2_fy1   <= stage1_fy1;
    end
  end

  // crossbar; corners of a lane without a peak are loaded as zero
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 4; c++) begin
        corner[s][c] = stage2_need[s] ? bank_rdata[stage2_bank[s][c]] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (stage2_load[l]) begin
        for (int c = 0; c < 4; c++) begin
          corner_q[l][c] <= corner[(LANES == 1) ? 0 : l][c];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      {out_kind, out_first, out_last, out_short, out_damaged, out_peak0, out_peak1} <= '0;
    end else if (clear) begin
      out_valid <= 1'b0;
      {out_kind, out_first, out_last, out_short, out_damaged, out_peak0, out_peak1} <= '0;
    end else begin
      out_valid <= stage2_valid;
      if (stage2_valid) begin
        {out_kind, out_first, out_last, out_short, out_damaged, out_peak0, out_peak1} <= stage2_flags;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      out_fx0 <= stage2_fx0;
      out_fx1 <= stage2_fx0 + 6'd1;
      out_fy0 <= stage2_fy0;
      out_fy1 <= stage2_fy1;
    end
  end

  assign out_n00_l0 = corner_q[0][0];
  assign out_n10_l0 = corner_q[0][1];
  assign out_n01_l0 = corner_q[0][2];
  assign out_n11_l0 = corner_q[0][3];
  assign out_n00_l1 = corner_q[1][0];
  assign out_n10_l1 = corner_q[1][1];
  assign out_n01_l1 = corner_q[1][2];
  assign out_n11_l1 = corner_q[1][3];

endmodule
