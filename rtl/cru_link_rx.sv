module cru_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic [29:0] lin_data,
  input  logic        lin_valid,
  input  logic        lin_frame,

  input  logic        take_enable,
  output logic        take_ack,
  output logic        stop_damaged,
  output logic        drop_toggle,

  input  logic        write_ready,
  input  logic        write_full,
  output logic        write_en,
  output logic [31:0] write_data
);

  logic [29:0] data_q;
  logic        valid_q;
  logic        frame_q;
  logic        gap;
  logic        enable;
  logic        drop;
  logic        stop;

  // pin registers
  always_ff @(posedge clk) begin
    data_q <= lin_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      frame_q <= 1'b0;
    end else if (clear) begin
      valid_q <= 1'b0;
      frame_q <= 1'b0;
    end else begin
      valid_q <= lin_valid;
      frame_q <= lin_frame;
    end
  end

  // beats are taken only while the core enables it
  cru_sync2 #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_enable_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (take_enable),
    .q    (enable)
  );

  // fifo write
  assign write_en   = valid_q & enable & write_ready & ~write_full;
  assign write_data = {gap, frame_q, data_q};
  assign drop       = valid_q & enable & write_ready & write_full;
  assign stop       = take_ack & ~enable;

  // The acknowledge follows the enable one cycle behind, so that it changes a whole
  // link cycle after the last write pointer move and the core sees that move first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_ack <= 1'b0;
    end else if (clear) begin
      take_ack <= 1'b0;
    end else begin
      take_ack <= enable;
    end
  end

  // A beat dropped on a full fifo marks the next beat written. Drops that no
  // beat follows before a stop go with the stop instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap          <= 1'b0;
      stop_damaged <= 1'b0;
    end else if (clear) begin
      gap          <= 1'b0;
      stop_damaged <= 1'b0;
    end else begin
      if (stop) begin
        gap <= 1'b0;
      end else if (drop) begin
        gap <= 1'b1;
      end else if (write_en) begin
        gap <= 1'b0;
      end
      if (stop) begin
        stop_damaged <= gap;
      end else if (enable) begin
        stop_damaged <= 1'b0;
      end
    end
  end

  // one toggle for each run of dropped beats, kept through clear so that the
  // core side never sees a false edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_toggle <= 1'b0;
    end else if (drop && !gap) begin
      drop_toggle <= ~drop_toggle;
    end
  end

endmodule
