module cru_in_fifo (
  input  logic        clk_link,
  input  logic        link_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic        core_clear,
  output logic        link_clear,

  input  logic        write_en,
  input  logic [31:0] write_data,
  output logic        write_full,
  output logic        write_ready,

  input  logic        read_en,
  output logic        read_empty,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic [8:0]  fill,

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
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr,

  output logic        link_idle
);

  logic       core_hold_request;
  logic       core_hold_link;
  logic       link_hold;
  logic       link_hold_core;
  logic       core_hold;

  logic [8:0] write_pointer;
  logic [8:0] write_pointer_next;
  logic [8:0] write_gray;
  logic [8:0] write_gray_next;
  logic [8:0] read_gray_link;
  logic       memory_write;

  logic [8:0] read_pointer;
  logic [8:0] read_pointer_next;
  logic [8:0] read_gray;
  logic [8:0] read_gray_next;
  logic [8:0] write_gray_core;
  logic [8:0] write_count_core;
  logic       memory_read;
  logic       read_stage1;

  // clear handshake
  // A clear or reset on the core side is held until the link side has
  // answered with its own hold, and the core waits for that hold to drop
  // again, so both pointers restart from zero together.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_hold_request <= 1'b1;
    end else begin
      core_hold_request <= core_clear | (core_hold_request & ~link_hold_core);
    end
  end

  cru_sync2 #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_core_hold_sync (
    .clk  (clk_link),
    .rst_n(link_rst_n),
    .d    (core_hold_request),
    .q    (core_hold_link)
  );

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_hold <= 1'b1;
    end else begin
      link_hold <= core_hold_link;
    end
  end

  cru_sync2 #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_link_hold_sync (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (link_hold),
    .q    (link_hold_core)
  );

  assign link_clear  = core_hold_link | link_hold;
  assign write_ready = ~link_clear;
  assign core_hold   = core_clear | core_hold_request | link_hold_core;

  // link_hold also keeps the write port idle, which the memory test waits for
  assign link_idle = link_hold_core;

  // write side
  assign memory_write       = write_en & write_ready & ~write_full;
  assign write_pointer_next = write_pointer + 9'(memory_write);
  assign write_gray_next    = write_pointer_next ^ (write_pointer_next >> 1);

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_pointer <= 9'd0;
      write_gray    <= 9'd0;
      write_full    <= 1'b0;
    end else if (link_clear) begin
      write_pointer <= 9'd0;
      write_gray    <= 9'd0;
      write_full    <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_gray_next;
      write_full    <= write_gray_next == {~read_gray_link[8:7], read_gray_link[6:0]};
    end
  end

  cru_sync2 #(
    .WIDTH      (9),
    .RESET_VALUE(1'b0)
  ) u_read_pointer_sync (
    .clk  (clk_link),
    .rst_n(link_rst_n),
    .d    (read_gray),
    .q    (read_gray_link)
  );

  // read side
  assign memory_read       = read_en & ~read_empty & ~core_hold & ~bist_en;
  assign read_pointer_next = read_pointer + 9'(memory_read);
  assign read_gray_next    = read_pointer_next ^ (read_pointer_next >> 1);

  cru_sync2 #(
    .WIDTH      (9),
    .RESET_VALUE(1'b0)
  ) u_write_pointer_sync (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (write_gray),
    .q    (write_gray_core)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= 9'd0;
      read_gray    <= 9'd0;
      read_empty   <= 1'b1;
      read_stage1  <= 1'b0;
      read_valid   <= 1'b0;
    end else if (core_hold) begin
      read_pointer <= 9'd0;
      read_gray    <= 9'd0;
      read_empty   <= 1'b1;
      read_stage1  <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_gray_next;
      read_empty   <= read_gray_next == write_gray_core;
      read_stage1  <= memory_read;
      read_valid   <= read_stage1;
    end
  end

  // fill level
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_count_core <= 9'd0;
      fill             <= 9'd0;
    end else if (core_hold) begin
      write_count_core <= 9'd0;
      fill             <= 9'd0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        write_count_core[i] <= ^(write_gray_core >> i);
      end
      fill <= write_count_core - read_pointer;
    end
  end

  cru_sram_2p u_in_fifo_mem (
    .write_clk     (clk_link),
    .read_clk      (clk_core),
    .read_rst_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .write_en      (memory_write),
    .write_addr    (write_pointer[7:0]),
    .write_data    (write_data),
    .read_en       (memory_read),
    .read_addr     (read_pointer[7:0]),
    .read_data     (read_data),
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
    .bist_fail     (bist_fail),
    .bist_fail_addr(bist_fail_addr)
  );

endmodule
