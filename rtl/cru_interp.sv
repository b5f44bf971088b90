module cru_interp #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic                 in_peak,
  input  logic [5:0]           fx,
  input  logic [10:0]          fy,
  input  logic [40:0]          n00,
  input  logic [40:0]          n10,
  input  logic [40:0]          n01,
  input  logic [40:0]          n11,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 out_point,
  output logic [19:0]          x,
  output logic [19:0]          z
);

  // coordinate 0 is X, coordinate 1 is Z
  logic signed [20:0] corner00 [2];
  logic signed [20:0] corner10 [2];
  logic signed [20:0] corner01 [2];
  logic signed [20:0] corner11 [2];
  logic signed [20:0] step_low [2];
  logic signed [20:0] step_high [2];
  logic signed [27:0] product_low [2];
  logic signed [27:0] product_high [2];
  logic signed [21:0] lerp_a [2];
  logic signed [23:0] lerp_span [2];
  logic signed [34:0] product_y [2];
  logic signed [24:0] sum [2];

  logic        [19:0] base_s1 [2];
  logic signed [20:0] rise_s1 [2];
  logic signed [21:0] offset_low_s1 [2];
  logic signed [21:0] offset_high_s1 [2];
  logic signed [21:0] lerp_a_s2 [2];
  logic signed [22:0] lerp_span_s2 [2];
  logic signed [21:0] lerp_a_s3 [2];
  logic signed [23:0] offset_y_s3 [2];
  logic        [19:0] result_s4 [2];

  logic        [10:0] fy_s1;
  logic        [10:0] fy_s2;

  logic [4:1]           valid;
  logic [4:1]           point;
  logic [TAG_WIDTH-1:0] tag [4:1];
  logic                 corners_valid;
  logic                 gate_enable;
  logic                 gated_clk;

  // clock gate
  assign gate_enable = clear | in_valid | (|valid[3:1]);

  cru_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // token control
  assign corners_valid = n00[40] & n10[40] & n01[40] & n11[40];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], in_valid};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      point <= '0;
      for (int s = 1; s <= 4; s++) begin
        tag[s] <= '0;
      end
    end else if (clear) begin
      point <= '0;
      for (int s = 1; s <= 4; s++) begin
        tag[s] <= '0;
      end
    end else begin
      point <= {point[3:1], in_peak & corners_valid};
      tag[1] <= in_tag;
      for (int s = 2; s <= 4; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // stage 1: x-direction steps times fx
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      corner00[c] = {1'b0, n00[20*c +: 20]};
      corner10[c] = {1'b0, n10[20*c +: 20]};
      corner01[c] = {1'b0, n01[20*c +: 20]};
      corner11[c] = {1'b0, n11[20*c +: 20]};
      step_low[c] = corner10[c] - corner00[c];
      step_high[c] = corner11[c] - corner01[c];
      product_low[c] = step_low[c] * $signed({1'b0, fx});
      product_high[c] = step_high[c] * $signed({1'b0, fx});
    end
  end

  always_ff @(posedge gated_clk) begin
    fy_s1 <= fy;
    for (int c = 0; c < 2; c++) begin
      base_s1[c] <= n00[20*c +: 20];
      rise_s1[c] <= corner01[c] - corner00[c];
      offset_low_s1[c] <= product_low[c][26:5];
      offset_high_s1[c] <= product_high[c][26:5];
    end
  end

  // stage 2: a and the span b - a
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      lerp_a[c] = $signed({2'b0, base_s1[c]}) + offset_low_s1[c];
      lerp_span[c] = 24'(rise_s1[c]) + 24'(offset_high_s1[c]) - 24'(offset_low_s1[c]);
    end
  end

  always_ff @(posedge gated_clk) begin
    fy_s2 <= fy_s1;
    for (int c = 0; c < 2; c++) begin
      lerp_a_s2[c] <= lerp_a[c];
      lerp_span_s2[c] <= lerp_span[c][22:0];
    end
  end

  // stage 3: span times fy
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      product_y[c] = lerp_span_s2[c] * $signed({1'b0, fy_s2});
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 2; c++) begin
      lerp_a_s3[c] <= lerp_a_s2[c];
      offset_y_s3[c] <= product_y[c][33:10];
    end
  end

  // stage 4: final add and clamp
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum[c] = 25'(lerp_a_s3[c]) + 25'(offset_y_s3[c]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (sum[c][24]) begin
        result_s4[c] <= '0;
      end else if (|sum[c][23:20]) begin
        result_s4[c] <= '1;
      end else begin
        result_s4[c] <= sum[c][19:0];
      end
    end
  end

  assign out_valid = valid[4];
  assign out_tag = tag[4];
  assign out_point = point[4];
  assign x = result_s4[0];
  assign z = result_s4[1];

endmodule
