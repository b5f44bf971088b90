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
  logic signed [27:0] product_low [2];
  logic signed [27:0] product_high [2];
  logic signed [21:0] lerp_a [2];
  logic signed [23:0] lerp_span [2];
  logic signed [34:0] product_y [2];
  logic signed [24:0] sum [2];

  logic        [19:0] base_s1 [2];
  logic signed [20:0] rise_s1 [2];
  logic signed [20:0] step_low_s1 [2];
  logic signed [20:0] step_high_s1 [2];
  logic        [19:0] base_s2 [2];
  logic signed [20:0] rise_s2 [2];
  logic signed [21:0] offset_low_s2 [2];
  logic signed [21:0] offset_high_s2 [2];
  logic signed [21:0] lerp_a_s3 [2];
  logic signed [22:0] lerp_span_s3 [2];
  logic signed [21:0] lerp_a_s4 [2];
  logic signed [23:0] offset_y_s4 [2];
  logic        [19:0] result_s5 [2];

  logic        [5:0]  fx_s1;
  logic        [10:0] fy_s1;
  logic        [10:0] fy_s2;
  logic        [10:0] fy_s3;

  logic [5:1]           valid;
  logic [5:1]           point;
  logic [TAG_WIDTH-1:0] tag [5:1];
  logic                 corners_valid;
  logic                 gate_enable;
  logic                 gated_clk;

  // clock gate
  assign gate_enable = clear | in_valid | (|valid[4:1]);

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
      valid <= {valid[4:1], in_valid};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      point <= '0;
      for (int s = 1; s <= 5; s++) begin
        tag[s] <= '0;
      end
    end else if (clear) begin
      point <= '0;
      for (int s = 1; s <= 5; s++) begin
        tag[s] <= '0;
      end
    end else begin
      point <= {point[4:1], in_peak & corners_valid};
      tag[1] <= in_tag;
      for (int s = 2; s <= 5; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // stage 1: corner differences
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      corner00[c] = {1'b0, n00[20*c +: 20]};
      corner10[c] = {1'b0, n10[20*c +: 20]};
      corner01[c] = {1'b0, n01[20*c +: 20]};
      corner11[c] = {1'b0, n11[20*c +: 20]};
    end
  end

  always_ff @(posedge gated_clk) begin
    fx_s1 <= fx;
    fy_s1 <= fy;
    for (int c = 0; c < 2; c++) begin
      base_s1[c] <= n00[20*c +: 20];
      rise_s1[c] <= corner01[c] - corner00[c];
      step_low_s1[c] <= corner10[c] - corner00[c];
      step_high_s1[c] <= corner11[c] - corner01[c];
    end
  end

  // stage 2: x-direction steps times fx
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      product_low[c] = step_low_s1[c] * $signed({1'b0, fx_s1});
      product_high[c] = step_high_s1[c] * $signed({1'b0, fx_s1});
    end
  end

  always_ff @(posedge gated_clk) begin
    fy_s2 <= fy_s1;
    for (int c = 0; c < 2; c++) begin
      base_s2[c] <= base_s1[c];
      rise_s2[c] <= rise_s1[c];
      offset_low_s2[c] <= product_low[c][26:5];
      offset_high_s2[c] <= product_high[c][26:5];
    end
  end

  // stage 3: a and the span b - a
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      lerp_a[c] = $signed({2'b0, base_s2[c]}) + offset_low_s2[c];
      lerp_span[c] = 24'(rise_s2[c]) + 24'(offset_high_s2[c]) - 24'(offset_low_s2[c]);
    end
  end

  always_ff @(posedge gated_clk) begin
    fy_s3 <= fy_s2;
    for (int c = 0; c < 2; c++) begin
      lerp_a_s3[c] <= lerp_a[c];
      lerp_span_s3[c] <= lerp_span[c][22:0];
    end
  end

  // stage 4: span times fy
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      product_y[c] = lerp_span_s3[c] * $signed({1'b0, fy_s3});
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 2; c++) begin
      lerp_a_s4[c] <= lerp_a_s3[c];
      offset_y_s4[c] <= product_y[c][33:10];
    end
  end

  // stage 5: final add and clamp
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      sum[c] = 25'(lerp_a_s4[c]) + 25'(offset_y_s4[c]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (sum[c][24]) begin
        result_s5[c] <= '0;
      end else if (|sum[c][23:20]) begin
        result_s5[c] <= '1;
      end else begin
        result_s5[c] <= sum[c][19:0];
      end
    end
  end

  assign out_valid = valid[5];
  assign out_tag = tag[5];
  assign out_point = point[5];
  assign x = result_s5[0];
  assign z = result_s5[1];

endmodule
