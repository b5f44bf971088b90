module cru_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic [29:0] lin_data,
  input  logic        lin_valid,
  input  logic        lin_frame,

  input  logic        write_ready,
  input  logic        write_full,
  output logic        write_en,
  output logic [31:0] write_data
);

  logic [29:0] data_q;
  logic        valid_q;
  logic        frame_q;
  logic        gap;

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

  // fifo write
  assign write_en   = valid_q & write_ready & ~write_full;
  assign write_data = {gap, frame_q, data_q};

  // a beat dropped on a full fifo marks the next beat written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 1'b0;
    end else if (clear) begin
      gap <= 1'b0;
    end else if (valid_q && write_ready && write_full) begin
      gap <= 1'b1;
    end else if (write_en) begin
      gap <= 1'b0;
    end
  end

endmodule
