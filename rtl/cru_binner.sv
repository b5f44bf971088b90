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
  logic [15:0]          depth;

  logic                 valid_s1;
  logic [TAG_WIDTH-1:0] tag_s1;
  logic                 point_s1;
  logic                 below_s1;
  logic [19:0]          distance_s1;
  logic [15:0]          scale_s1;
  logic [4:0]           shift_s1;
  logic [15:0]          code_s1;

  logic [27:0]          product_low;
  logic [27:0]          product_high;

  logic                 valid_s2;
  logic [TAG_WIDTH-1:0] tag_s2;
  logic                 point_s2;
  logic                 below_s2;
  logic [27:0]          product_low_s2;
  logic [27:0]          product_high_s2;
  logic [4:0]           shift_s2;
  logic [15:0]          code_s2;

  logic [35:0]          product;
  logic [35:0]          scaled;
  logic                 in_range;

  // stage 1: offset from the origin, z code
  assign distance = {1'b0, x} - {1'b0, x_origin};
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
    distance_s1 <= distance[19:0];
    scale_s1 <= x_scale;
    shift_s1 <= bin_shift;
    if (&depth) begin
      code_s1 <= 16'hfffe;
    end else begin
      code_s1 <= depth;
    end
  end

  // stage 2: offset times each byte of the scale
  // the two partial products are added in stage 3 to keep the multiply
  // within one cycle
  assign product_low = distance_s1 * scale_s1[7:0];
  assign product_high = distance_s1 * scale_s1[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
      tag_s2 <= '0;
      point_s2 <= 1'b0;
      below_s2 <= 1'b0;
    end else if (clear) begin
      valid_s2 <= 1'b0;
      tag_s2 <= '0;
      point_s2 <= 1'b0;
      below_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
      tag_s2 <= tag_s1;
      point_s2 <= point_s1;
      below_s2 <= below_s1;
    end
  end

  always_ff @(posedge clk) begin
    product_low_s2 <= product_low;
    product_high_s2 <= product_high;
    shift_s2 <= shift_s1;
    code_s2 <= code_s1;
  end

  // stage 3: sum, shift and range check
  assign product = {8'b0, product_low_s2} + {product_high_s2, 8'b0};
  assign scaled = product >> shift_s2;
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
      out_valid <= valid_s2;
      out_tag <= tag_s2;
      out_point <= point_s2 & in_range;
      range_drop <= below_s2 | (point_s2 & ~in_range);
    end
  end

  always_ff @(posedge clk) begin
    bin <= scaled[9:0];
    code <= code_s2;
  end

endmodule
