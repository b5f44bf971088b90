module cru_binner #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,

  input  logic [19:0]          x_origin,
  input  logic [15:0]          x_scale,
  input  logic [4:0]           bin_shift,

  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic                 in_point,
  input  logic [19:0]          x,
  input  logic [19:0]          z,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 out_point,
  output logic [9:0]           bin,
  output logic [15:0]          code,
  output logic                 range_drop
);

  logic [20:0]          distance;
  logic [27:0]          product_low;
  logic [27:0]          product_high;
  logic [15:0]          depth;

  logic                 valid_s1;
  logic [TAG_WIDTH-1:0] tag_s1;
  logic                 point_s1;
  logic                 below_s1;
  logic [27:0]          product_low_s1;
  logic [27:0]          product_high_s1;
  logic [15:0]          code_s1;
  logic [4:0]           shift_s1;

  logic [35:0]          product;
  logic [35:0]          scaled;
  logic                 in_range;

  // stage 1: offset times each byte of the scale, z code
  // the two partial products are added in stage 2 to keep the
  // subtraction and the multiply within one cycle
  assign distance = {1'b0, x} - {1'b0, x_origin};
  assign product_low = distance[19:0] * x_scale[7:0];
  assign product_high = distance[19:0] * x_scale[15:8];
  assign depth = z[19:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      tag_s1 <= '0;
      point_s1 <= 1'b0;
      below_s1 <= 1'b0;
    end else if (clear) begin
      valid_s1 <= 1'b0;
      tag_s1 <= '0;
      point_s1 <= 1'b0;
      below_s1 <= 1'b0;
    end else begin
      valid_s1 <= in_valid;
      tag_s1 <= in_tag;
      point_s1 <= in_valid & in_point & ~distance[20];
      below_s1 <= in_valid & in_point & distance[20];
    end
  end

  always_ff @(posedge clk) begin
    product_low_s1 <= product_low;
    product_high_s1 <= product_high;
    shift_s1 <= bin_shift;
    if (&depth) begin
      code_s1 <= 16'hfffe;
    end else begin
      code_s1 <= depth;
    end
  end

  // stage 2: sum, shift and range check
  assign product = {8'b0, product_low_s1} + {product_high_s1, 8'b0};
  assign scaled = product >> shift_s1;
  assign in_range = ~(|scaled[35:10]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_point <= 1'b0;
      range_drop <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_point <= 1'b0;
      range_drop <= 1'b0;
    end else begin
      out_valid <= valid_s1;
      out_tag <= tag_s1;
      out_point <= point_s1 & in_range;
      range_drop <= below_s1 | (point_s1 & ~in_range);
    end
  end

  always_ff @(posedge clk) begin
    bin <= scaled[9:0];
    code <= code_s1;
  end

endmodule
