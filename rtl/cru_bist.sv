module cru_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bist_start,
  input  logic        link_idle,
  input  logic        core_idle,

  output logic        bist_hold,
  output logic        bist_busy,

  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_expect,
  output logic [7:0]  bist_cmp_addr,
  output logic        bist_clear,
  input  logic [10:0] mem_fail,
  input  logic [87:0] mem_fail_addr,

  output logic        result_done,
  output logic [10:0] result_fail,
  output logic [87:0] result_fail_addr
);

  typedef enum logic [2:0] {
    IDLE,
    QUIESCE,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE
  } bist_state_t;

  localparam int QUIET_CYCLES = 16;

  bist_state_t state;
  logic        start_sync;
  logic        start_prev;
  logic        start_edge;
  logic [4:0]  quiet_count;
  logic        quiet;
  logic [1:0]  drain_count;
  logic        busy;
  logic        march_clk;

  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic        two_ops;
  logic        descending;
  logic        op_read;
  logic        read_value;
  logic        write_value;
  logic        element_end;
  logic        march_last;
  logic [1:0]  read_pipe;
  logic [1:0]  expect_pipe;
  logic [7:0]  addr_pipe_0;
  logic [7:0]  addr_pipe_1;

  // start request
  cru_sync2 #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bist_start),
    .q    (start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_prev <= 1'b0;
    end else begin
      start_prev <= start_sync;
    end
  end

  assign start_edge = start_sync & ~start_prev;

  // quiet period before the enables change
  assign quiet = link_idle & core_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 5'd0;
    end else if (state != QUIESCE || !quiet) begin
      quiet_count <= 5'd0;
    end else if (quiet_count != 5'(QUIET_CYCLES)) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      busy        <= 1'b0;
      bist_en     <= 1'b0;
      drain_count <= 2'd0;
      result_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_edge) begin
            state       <= QUIESCE;
            busy        <= 1'b1;
            result_done <= 1'b0;
          end
        end
        QUIESCE: begin
          if (quiet && quiet_count == 5'(QUIET_CYCLES)) begin
            state   <= ENABLE;
            bist_en <= 1'b1;
          end
        end
        ENABLE: begin
          state <= MARCH;
        end
        MARCH: begin
          if (march_last) begin
            state       <= DRAIN;
            drain_count <= 2'd0;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state   <= DISABLE;
            bist_en <= 1'b0;
          end
        end
        DISABLE: begin
          state       <= IDLE;
          busy        <= 1'b0;
          result_done <= 1'b1;
        end
        default: begin
          state   <= IDLE;
          busy    <= 1'b0;
          bist_en <= 1'b0;
        end
      endcase
    end
  end

  assign bist_hold  = busy;
  assign bist_busy  = busy;
  assign bist_clear = (state == QUIESCE);

  // March C- element decode
  always_comb begin
    two_ops     = (element != 3'd0) && (element != 3'd5);
    descending  = (element == 3'd3) || (element == 3'd4);
    read_value  = (element == 3'd2) || (element == 3'd4);
    write_value = (element == 3'd1) || (element == 3'd3);
    op_read     = (element == 3'd5) || (two_ops && !second_op);
    element_end = descending ? (address == 8'd0) : (address == 8'd255);
    march_last  = (element == 3'd5) && element_end;
  end

  assign bist_men  = (state == MARCH);
  assign bist_wen  = (state == MARCH) & ~op_read;
  assign bist_ren  = (state == MARCH) & op_read;
  assign bist_addr = address;
  assign bist_data = write_value;

  // March registers run on their own gated clock
  cru_clock_gate u_march_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(scan_en),
    .gated_clk  (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      element   <= 3'd0;
      address   <= 8'd0;
      second_op <= 1'b0;
    end else if (state != MARCH) begin
      element   <= 3'd0;
      address   <= 8'd0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else if (element_end) begin
      element   <= element + 3'd1;
      address   <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
      second_op <= 1'b0;
    end else begin
      address   <= descending ? address - 8'd1 : address + 8'd1;
      second_op <= 1'b0;
    end
  end

  // read data reaches the wrapper comparators two cycles after the read
  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe   <= 2'b00;
      expect_pipe <= 2'b00;
      addr_pipe_0 <= 8'd0;
      addr_pipe_1 <= 8'd0;
    end else begin
      read_pipe   <= {read_pipe[0], bist_ren};
      expect_pipe <= {expect_pipe[0], read_value};
      addr_pipe_0 <= address;
      addr_pipe_1 <= addr_pipe_0;
    end
  end

  assign bist_cmp      = read_pipe[1];
  assign bist_expect   = expect_pipe[1];
  assign bist_cmp_addr = addr_pipe_1;

  // results stay in the wrapper comparators
  assign result_fail      = mem_fail;
  assign result_fail_addr = mem_fail_addr;

endmodule
