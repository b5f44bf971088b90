module cru_profile_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_mode,

  input  logic        word_valid,
  input  logic        word_end,
  input  logic        word_short,
  input  logic        word_damaged,
  input  logic [7:0]  word_addr,
  input  logic [63:0] word_data,
  output logic        word_ready,

  output logic        send_valid,
  input  logic        send_read,
  input  logic [7:0]  send_addr,
  output logic        send_data_valid,
  output logic [63:0] send_data,
  input  logic        send_done,

  output logic        buffers_ready,
  output logic        profile_done,
  output logic        profile_short,
  output logic        profile_damaged,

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
  output logic [1:0]  bist_fail,
  output logic [15:0] bist_fail_addr
);

  // buffer roles
  logic       write_buf;
  logic       send_buf;
  logic [1:0] queued;
  logic [8:0] cleared;
  logic       writeback;
  logic [7:0] writeback_addr;
  logic [7:0] sweep_addr;
  logic       read_pending;

  logic       active;
  logic       sweeping;
  logic       behind;
  logic       port_busy;
  logic       word_ok;
  logic       end_ok;
  logic       word_write;
  logic       end_accept;

  assign active   = ~clear & ~bist_en;
  assign sweeping = active & ~buffers_ready;

  // the next profile may share the buffer being sent, and its words go only
  // where the transmitter has already read and emptied the word
  assign behind     = (queued != 2'd0) & (write_buf == send_buf);
  assign port_busy  = behind & (writeback | send_read);
  assign word_ok    = ~port_busy & (~behind | ({1'b0, word_addr} < cleared));
  assign end_ok     = queued != 2'd2;
  assign word_ready = active & buffers_ready & (word_end ? end_ok : word_ok);
  assign word_write = word_valid & word_ready & ~word_end;
  assign end_accept = word_valid & word_ready & word_end;

  assign send_valid = buffers_ready & (queued != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffers_ready <= 1'b0;
      sweep_addr    <= 8'd0;
    end else if (clear) begin
      buffers_ready <= 1'b0;
      sweep_addr    <= 8'd0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'd255) begin
        buffers_ready <= 1'b1;
      end
    end
  end

  // hand-over and send bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buf       <= 1'b0;
      send_buf        <= 1'b0;
      queued          <= 2'd0;
      cleared         <= 9'd0;
      writeback       <= 1'b0;
      writeback_addr  <= 8'd0;
      read_pending    <= 1'b0;
      send_data_valid <= 1'b0;
      profile_done    <= 1'b0;
      profile_short   <= 1'b0;
      profile_damaged <= 1'b0;
    end else if (clear) begin
      write_buf       <= 1'b0;
      send_buf        <= 1'b0;
      queued          <= 2'd0;
      cleared         <= 9'd0;
      writeback       <= 1'b0;
      writeback_addr  <= 8'd0;
      read_pending    <= 1'b0;
      send_data_valid <= 1'b0;
      profile_done    <= 1'b0;
      profile_short   <= 1'b0;
      profile_damaged <= 1'b0;
    end else begin
      writeback       <= active & send_read;
      writeback_addr  <= send_addr;
      read_pending    <= active & send_read;
      send_data_valid <= read_pending;
      profile_done    <= end_accept;
      if (end_accept) begin
        profile_short   <= word_short;
        profile_damaged <= word_damaged;
      end

      if (end_accept && send_done) begin
        send_buf  <= write_buf;
        write_buf <= ~write_buf;
      end else if (end_accept) begin
        queued    <= queued + 2'd1;
        write_buf <= ~write_buf;
        if (queued == 2'd0) begin
          send_buf <= write_buf;
        end
      end else if (send_done) begin
        queued   <= queued - 2'd1;
        send_buf <= ~send_buf;
      end

      // words of the sending buffer already read and emptied
      if (send_done || (end_accept && queued == 2'd0)) begin
        cleared <= 9'd0;
      end else if (writeback) begin
        cleared <= cleared + 9'd1;
      end
    end
  end

  // port of each buffer: sweep, write-back, send read, then the resampler
  logic        mem_men   [2];
  logic        mem_wen   [2];
  logic        mem_ren   [2];
  logic [7:0]  mem_addr  [2];
  logic [63:0] mem_wdata [2];
  logic [63:0] mem_rdata [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic is_send;
      logic is_write;
      is_send  = send_buf == 1'(k);
      is_write = write_buf == 1'(k);
      mem_men[k]   = 1'b0;
      mem_wen[k]   = 1'b0;
      mem_ren[k]   = 1'b0;
      mem_addr[k]  = word_addr;
      mem_wdata[k] = {64{1'b1}};
      if (sweeping) begin
        mem_men[k]  = 1'b1;
        mem_wen[k]  = 1'b1;
        mem_addr[k] = sweep_addr;
      end else if (active && writeback && is_send) begin
        mem_men[k]  = 1'b1;
        mem_wen[k]  = 1'b1;
        mem_addr[k] = writeback_addr;
      end else if (active && send_read && is_send) begin
        mem_men[k]  = 1'b1;
        mem_ren[k]  = 1'b1;
        mem_addr[k] = send_addr;
      end else if (word_write && is_write) begin
        mem_men[k]   = 1'b1;
        mem_wen[k]   = 1'b1;
        mem_wdata[k] = word_data;
      end
    end
  end

  assign send_data = send_buf ? mem_rdata[1] : mem_rdata[0];

  cru_sram_1p #(
    .WIDTH(64),
    .USED (64)
  ) u_profile_buf_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .men           (mem_men[0]),
    .wen           (mem_wen[0]),
    .ren           (mem_ren[0]),
    .addr          (mem_addr[0]),
    .wdata         (mem_wdata[0]),
    .rdata         (mem_rdata[0]),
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
    .WIDTH(64),
    .USED (64)
  ) u_profile_buf_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .men           (mem_men[1]),
    .wen           (mem_wen[1]),
    .ren           (mem_ren[1]),
    .addr          (mem_addr[1]),
    .wdata         (mem_wdata[1]),
    .rdata         (mem_rdata[1]),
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

endmodule
