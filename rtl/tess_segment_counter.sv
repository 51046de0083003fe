module tess_segment_counter (
  input  logic         clk,
  input  logic         rst,
  input  logic         gate_force,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [271:0] in_record,
  input  logic         cfg_tol_zero,
  input  logic [23:0]  cfg_itol,
  input  logic [10:0]  cfg_clamp,
  output logic         out_valid,
  output logic [10:0]  out_count
);

  import tess_pkg::*;

  localparam int LAST = 15;
  localparam int SPAN_BLOCK_BITS = 14;
  localparam int DP_BLOCK_BITS = 12;

  if (SEGMENT_LATENCY != LAST + 1) begin : g_latency_check
    $error("SEGMENT_LATENCY must equal the %0d register stages of the counter", LAST + 1);
  end

  // clock gate and valid pipeline
  logic          gated_clk;
  logic [LAST:0] valid;

  tess_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:0], in_valid};
    end
  end

  assign out_valid = valid[LAST];

  // gate checks
  // the gate is shut while the unit is idle with gating on, and open while forced. The gated clock
  // is sampled on the falling edge of clk, where one that rose on the edge before is still high.
  // The enable is latched in the low phase after a falling edge, where an input that changes on the
  // falling edge already holds the value that the next one samples, so the inputs are idle at both
  gate_stopped : assert property (@(negedge clk) $past(!scan_en && !gate_force && !in_valid && valid == '0)
                                  && !scan_en && !gate_force && !in_valid |-> !gated_clk);
  gate_running : assert property (@(negedge clk) gate_force |=> gated_clk);

  // stage 0: record and configuration
  logic [191:0] s0_points;
  logic [15:0]  s0_w;
  logic         s0_conic;
  logic         s0_tol_zero;
  logic [23:0]  s0_itol;
  logic [10:0]  s0_clamp;

  always_ff @(posedge gated_clk) begin
    s0_points <= in_record[191:0];
    s0_w <= in_record[REC_W_LSB +: 16];
    s0_conic <= in_record[REC_KIND];
    s0_tol_zero <= cfg_tol_zero;
    s0_itol <= cfg_itol;
    s0_clamp <= cfg_clamp;
  end

  // configuration and kind, carried along
  logic [14*11-1:0] clamp_line;
  logic [13:0]      force_line;
  logic [7:0]       conic_line;
  logic [7*24-1:0]  itol_line;

  always_ff @(posedge gated_clk) begin
    clamp_line <= {clamp_line[13*11-1:0], s0_clamp};
    force_line <= {force_line[12:0], s0_tol_zero | (s0_conic & (s0_w == '0))};
    conic_line <= {conic_line[6:0], s0_conic};
    itol_line <= {itol_line[6*24-1:0], s0_itol};
  end

  // stage 1: lane values and the weight terms
  //
  // a lane is {centre, carry} - others. For a cubic the centre is the middle of three points, the
  // others are the outer two and the carry is 0, which gives the second difference negated. For a
  // conic the centre is the point and the others are min + max, whose low bit is the carry, which
  // gives twice the point's offset from the box centre exactly
  logic [155:0] lane_value;
  logic [49:0]  ends_sum;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [23:0] point0;
    logic signed [23:0] point1;
    logic signed [23:0] point2;
    logic signed [23:0] point3;
    logic               below_01;
    logic               below_02;
    logic               below_12;
    logic signed [24:0] sum_01;
    logic signed [24:0] sum_02;
    logic signed [24:0] sum_12;
    logic signed [24:0] sum_13;
    logic signed [24:0] extremes;

    assign point0 = s0_points[24*axis +: 24];
    assign point1 = s0_points[48+24*axis +: 24];
    assign point2 = s0_points[96+24*axis +: 24];
    assign point3 = s0_points[144+24*axis +: 24];

    // min + max of the three conic points is the pair sum without the median
    assign below_01 = point0 < point1;
    assign below_02 = point0 < point2;
    assign below_12 = point1 < point2;
    assign sum_01 = 25'(point0) + 25'(point1);
    assign sum_02 = 25'(point0) + 25'(point2);
    assign sum_12 = 25'(point1) + 25'(point2);
    assign sum_13 = 25'(point1) + 25'(point3);
    assign ends_sum[25*axis +: 25] = sum_02;

    always_comb begin
      if (below_01 ^ below_02) begin
        extremes = sum_12;
      end else if (below_01 ^ below_12) begin
        extremes = sum_01;
      end else begin
        extremes = sum_02;
      end
    end

    logic signed [25:0] conic_lane0;
    logic signed [25:0] conic_lane1;
    logic signed [25:0] conic_lane2;
    logic signed [25:0] cubic_lane0;
    logic signed [25:0] cubic_lane1;

    assign conic_lane0 = 26'(signed'({point0, extremes[0]})) - 26'(extremes);
    assign conic_lane1 = 26'(signed'({point1, extremes[0]})) - 26'(extremes);
    assign conic_lane2 = 26'(signed'({point2, extremes[0]})) - 26'(extremes);
    assign cubic_lane0 = 26'(signed'({point1, 1'b0})) - 26'(sum_02);
    assign cubic_lane1 = 26'(signed'({point2, 1'b0})) - 26'(sum_13);

    assign lane_value[26*axis +: 26] = s0_conic ? conic_lane0 : cubic_lane0;
    assign lane_value[52+26*axis +: 26] = s0_conic ? conic_lane1 : cubic_lane1;
    assign lane_value[104+26*axis +: 26] = s0_conic ? conic_lane2 : '0;
  end

  // w P1 in halves, with P1 offset to unsigned; 2^24 w is added back with the sum
  logic [23:0] middle_x;
  logic [23:0] middle_y;

  assign middle_x = {~s0_points[71], s0_points[70:48]};
  assign middle_y = {~s0_points[95], s0_points[94:72]};

  // weight distance |w - 2^14|, and w below 2^14 with its leading one at bit 13
  logic [15:0] weight_distance;
  logic        weight_low;
  logic [3:0]  weight_lead;

  assign weight_low = s0_w[15:14] == 2'b00;
  assign weight_distance = weight_low ? 16'd16384 - s0_w : s0_w - 16'd16384;

  always_comb begin
    weight_lead = '0;
    for (int i = 0; i < 14; i++) begin
      if (s0_w[i]) begin
        weight_lead = 4'(i);
      end
    end
  end

  logic [155:0] s1_lane_value;
  logic [49:0]  s1_ends_sum;
  logic [111:0] s1_weight_part;
  logic [15:0]  s1_w;
  logic [15:0]  s1_weight_distance;
  logic         s1_weight_low;
  logic [13:0]  s1_weight_normal;
  logic [3:0]   s1_weight_lead;

  always_ff @(posedge gated_clk) begin
    s1_lane_value <= lane_value;
    s1_ends_sum <= ends_sum;
    s1_weight_part <= {28'(s0_w) * 28'(middle_y[23:12]), 28'(s0_w) * 28'(middle_y[11:0]),
                       28'(s0_w) * 28'(middle_x[23:12]), 28'(s0_w) * 28'(middle_x[11:0])};
    s1_w <= s0_w;
    s1_weight_distance <= weight_distance;
    s1_weight_low <= weight_low;
    s1_weight_normal <= s0_w[13:0] << (4'd13 - weight_lead);
    s1_weight_lead <= weight_lead;
  end

  // stage 2: lanes on one scale, dp, weight reciprocal lookup
  //
  // the scale comes from the OR of the lanes with negative ones complemented, and a negative lane
  // is rounded up as its complement shifted plus one. A conic's lanes are doubled, so it shifts at
  // least once
  logic [155:0] lane_ones;
  logic [25:0]  lanes_or;
  logic [4:0]   lanes_length;
  logic [3:0]   span_shift;
  logic [89:0]  span_part;

  always_comb begin
    lanes_or = '0;
    for (int i = 0; i < 6; i++) begin
      lane_ones[26*i +: 26] = s1_lane_value[26*i +: 26] ^ {26{s1_lane_value[26*i+25]}};
      lanes_or = lanes_or | lane_ones[26*i +: 26];
    end
    lanes_length = '0;
    for (int i = 0; i < 26; i++) begin
      if (lanes_or[i]) begin
        lanes_length = 5'(i + 1);
      end
    end
    if (lanes_length > 5'(SPAN_BLOCK_BITS)) begin
      span_shift = 4'(lanes_length - 5'(SPAN_BLOCK_BITS));
    end else begin
      span_shift = 4'(conic_line[0]);
    end
    for (int i = 0; i < 6; i++) begin
      logic [25:0] dropped;
      dropped = s1_lane_value[26*i +: 26] & ~(26'h3ffffff << span_shift);
      span_part[15*i +: 15] = 15'(lane_ones[26*i +: 26] >> span_shift)
                            + 15'(s1_lane_value[26*i+25] | (|dropped));
    end
  end

  // dp = (P0 + P2) 2^14 - 2 w P1 per axis, in units of 2^-14
  logic [83:0] dp;

  for (genvar axis = 0; axis < 2; axis++) begin : g_dp
    logic [41:0] ends;
    logic [41:0] weighted;

    assign ends = 42'(signed'(s1_ends_sum[25*axis +: 25])) << 14;
    assign weighted = (42'(s1_weight_part[56*axis+28 +: 28]) << 13) + (42'(s1_weight_part[56*axis +: 28]) << 1);
    assign dp[42*axis +: 42] = ends + (42'(s1_w) << 24) - weighted;
  end

  logic [16:0] reciprocal_base;
  logic [10:0] reciprocal_slope;
  logic [18:0] reciprocal_fall;

  tess_segment_reciprocal_table u_reciprocal_table (
    .index (s1_weight_normal[12:8]),
    .base  (reciprocal_base),
    .slope (reciprocal_slope)
  );

  assign reciprocal_fall = 19'(reciprocal_slope) * 19'(s1_weight_normal[7:0]);

  logic [89:0] s2_span_part;
  logic [3:0]  s2_span_shift;
  logic [83:0] s2_dp;
  logic [16:0] s2_reciprocal_base;
  logic [10:0] s2_reciprocal_fall;
  logic [3:0]  s2_weight_lead;
  logic        s2_weight_low;
  logic [15:0] s2_weight_distance;

  always_ff @(posedge gated_clk) begin
    s2_span_part <= span_part;
    s2_span_shift <= span_shift;
    s2_dp <= dp;
    s2_reciprocal_base <= reciprocal_base;
    s2_reciprocal_fall <= reciprocal_fall[18:8];
    s2_weight_lead <= s1_weight_lead;
    s2_weight_low <= s1_weight_low;
    s2_weight_distance <= s1_weight_distance;
  end

  // stage 3: lane squares summed by vector, dp on one scale, weight reciprocal
  logic [89:0] span_sum;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [14:0] part_x;
      logic [14:0] part_y;
      part_x = s2_span_part[30*i +: 15];
      part_y = s2_span_part[30*i+15 +: 15];
      span_sum[30*i +: 30] = 30'(part_x) * 30'(part_x) + 30'(part_y) * 30'(part_y);
    end
  end

  logic [41:0] dp_ones_x;
  logic [41:0] dp_ones_y;
  logic [41:0] dp_or;
  logic [5:0]  dp_length;
  logic [4:0]  dp_shift;
  logic [25:0] dp_part;

  assign dp_ones_x = s2_dp[41:0] ^ {42{s2_dp[41]}};
  assign dp_ones_y = s2_dp[83:42] ^ {42{s2_dp[83]}};
  assign dp_or = dp_ones_x | dp_ones_y;

  always_comb begin
    dp_length = '0;
    for (int i = 0; i < 42; i++) begin
      if (dp_or[i]) begin
        dp_length = 6'(i + 1);
      end
    end
    dp_shift = (dp_length > 6'(DP_BLOCK_BITS)) ? 5'(dp_length - 6'(DP_BLOCK_BITS)) : 5'd0;
    for (int axis = 0; axis < 2; axis++) begin
      logic [41:0] value;
      logic [41:0] ones;
      logic [41:0] dropped;
      value = s2_dp[42*axis +: 42];
      ones = value ^ {42{value[41]}};
      dropped = value & ~(42'h3ffffffffff << dp_shift);
      dp_part[13*axis +: 13] = 13'(ones >> dp_shift) + 13'(value[41] | (|dropped));
    end
  end

  // 2^29 / X from the chord below it, or 2^16 for a weight of 1 or more
  logic [16:0]       reciprocal;
  logic signed [5:0] reciprocal_exponent;

  assign reciprocal = s2_weight_low ? s2_reciprocal_base - 17'(s2_reciprocal_fall) : 17'h10000;
  assign reciprocal_exponent = s2_weight_low ? -6'sd4 - 6'(s2_weight_lead) : -6'sd18;

  logic [89:0]       s3_span_sum;
  logic signed [5:0] s3_span_exponent;
  logic [25:0]       s3_dp_part;
  logic [4:0]        s3_dp_shift;
  logic [16:0]       s3_reciprocal;
  logic signed [5:0] s3_reciprocal_exponent;
  logic [15:0]       s3_weight_distance;

  always_ff @(posedge gated_clk) begin
    s3_span_sum <= span_sum;
    s3_span_exponent <= signed'({1'b0, s2_span_shift, 1'b0}) - signed'({4'b0, conic_line[1], 1'b0});
    s3_dp_part <= dp_part;
    s3_dp_shift <= dp_shift;
    s3_reciprocal <= reciprocal;
    s3_reciprocal_exponent <= reciprocal_exponent;
    s3_weight_distance <= s2_weight_distance;
  end

  // stage 4: largest vector, dp squared, weight products
  logic [29:0] span_first;
  logic [29:0] span_largest;

  assign span_first = (s3_span_sum[59:30] > s3_span_sum[29:0]) ? s3_span_sum[59:30] : s3_span_sum[29:0];
  assign span_largest = (s3_span_sum[89:60] > span_first) ? s3_span_sum[89:60] : span_first;

  logic [25:0] dp_square;

  assign dp_square = 26'(s3_dp_part[12:0]) * 26'(s3_dp_part[12:0]) + 26'(s3_dp_part[25:13]) * 26'(s3_dp_part[25:13]);

  logic [29:0]       s4_span_square;
  logic signed [5:0] s4_span_exponent;
  logic [25:0]       s4_dp_square;
  logic signed [6:0] s4_dp_exponent;
  logic [32:0]       s4_factor_product;
  logic [32:0]       s4_scale_product;
  logic signed [5:0] s4_reciprocal_exponent;

  always_ff @(posedge gated_clk) begin
    s4_span_square <= span_largest;
    s4_span_exponent <= s3_span_exponent;
    s4_dp_square <= dp_square;
    s4_dp_exponent <= signed'({1'b0, s3_dp_shift, 1'b0}) - 7'sd28;
    s4_factor_product <= s3_weight_distance * s3_reciprocal;
    s4_scale_product <= itol_line[2*24 +: 16] * s3_reciprocal;
    s4_reciprocal_exponent <= s3_reciprocal_exponent;
  end

  // stage 5: root inputs to 16 bits, factor and scale to 16 bits
  logic              span_in_zero;
  logic [15:0]       span_in_mantissa;
  logic signed [7:0] span_in_shift;
  logic              dp_in_zero;
  logic [15:0]       dp_in_mantissa;
  logic signed [7:0] dp_in_shift;

  tess_float_ceil #(
    .IN  (30),
    .OUT (16)
  ) u_span_in (
    .value    (s4_span_square),
    .zero     (span_in_zero),
    .mantissa (span_in_mantissa),
    .shift    (span_in_shift)
  );

  tess_float_ceil #(
    .IN  (26),
    .OUT (16)
  ) u_dp_in (
    .value    (s4_dp_square),
    .zero     (dp_in_zero),
    .mantissa (dp_in_mantissa),
    .shift    (dp_in_shift)
  );

  logic              factor_zero;
  logic [15:0]       factor_mantissa;
  logic signed [7:0] factor_shift;
  logic              scale_zero;
  logic [15:0]       scale_mantissa;
  logic signed [7:0] scale_shift;

  tess_float_ceil #(
    .IN  (33),
    .OUT (16)
  ) u_factor (
    .value    (s4_factor_product),
    .zero     (factor_zero),
    .mantissa (factor_mantissa),
    .shift    (factor_shift)
  );

  tess_float_ceil #(
    .IN  (33),
    .OUT (16)
  ) u_scale (
    .value    (s4_scale_product),
    .zero     (scale_zero),
    .mantissa (scale_mantissa),
    .shift    (scale_shift)
  );

  logic signed [9:0] span_in_exponent;
  logic signed [9:0] dp_in_exponent;

  assign span_in_exponent = 10'(s4_span_exponent) + 10'(span_in_shift);
  assign dp_in_exponent = 10'(s4_dp_exponent) + 10'(dp_in_shift);

  // a root input is M 2^k with k even and M in [2^15, 2^17)
  logic              s5_span_zero;
  logic [16:0]       s5_span_root_in;
  logic signed [8:0] s5_span_half;
  logic              s5_dp_zero;
  logic [16:0]       s5_dp_root_in;
  logic signed [8:0] s5_dp_half;
  logic              s5_factor_zero;
  logic [15:0]       s5_factor_mantissa;
  logic signed [9:0] s5_factor_exponent;
  logic [15:0]       s5_scale_mantissa;
  logic signed [9:0] s5_scale_exponent;

  always_ff @(posedge gated_clk) begin
    s5_span_zero <= span_in_zero;
    s5_span_root_in <= span_in_exponent[0] ? {span_in_mantissa, 1'b0} : {1'b0, span_in_mantissa};
    s5_span_half <= 9'(span_in_exponent >>> 1);
    s5_dp_zero <= dp_in_zero | ~conic_line[3];
    s5_dp_root_in <= dp_in_exponent[0] ? {dp_in_mantissa, 1'b0} : {1'b0, dp_in_mantissa};
    s5_dp_half <= 9'(dp_in_exponent >>> 1);
    // a cubic's factor is 3/4
    s5_factor_zero <= conic_line[3] & factor_zero;
    s5_factor_mantissa <= conic_line[3] ? factor_mantissa : 16'hc000;
    s5_factor_exponent <= conic_line[3] ? 10'(s4_reciprocal_exponent) - 10'sd13 + 10'(factor_shift) : -10'sd16;
    s5_scale_mantissa <= scale_mantissa;
    s5_scale_exponent <= 10'(signed'(itol_line[3*24+16 +: 8])) + 10'(s4_reciprocal_exponent) + 10'(scale_shift);
  end

  // stages 6 and 7: roots of the span and of dp
  logic [16:0]       span_root;
  logic signed [8:0] span_root_half;
  logic              span_root_zero;
  logic [16:0]       dp_root;
  logic signed [8:0] dp_root_half;
  logic              dp_root_zero;

  tess_segment_root u_span_root (
    .clk       (gated_clk),
    .root_in   (s5_span_root_in),
    .half_in   (s5_span_half),
    .zero_in   (s5_span_zero),
    .root      (span_root),
    .half      (span_root_half),
    .zero      (span_root_zero)
  );

  tess_segment_root u_dp_root (
    .clk       (gated_clk),
    .root_in   (s5_dp_root_in),
    .half_in   (s5_dp_half),
    .zero_in   (s5_dp_zero),
    .root      (dp_root),
    .half      (dp_root_half),
    .zero      (dp_root_zero)
  );

  // factor and scale wait for the roots
  logic [31:0]       s7_factor_mantissa;
  logic [19:0]       s7_factor_exponent;
  logic [1:0]        s7_factor_zero;
  logic [31:0]       s7_scale_mantissa;
  logic [19:0]       s7_scale_exponent;

  always_ff @(posedge gated_clk) begin
    s7_factor_mantissa <= {s7_factor_mantissa[15:0], s5_factor_mantissa};
    s7_factor_exponent <= {s7_factor_exponent[9:0], s5_factor_exponent};
    s7_factor_zero <= {s7_factor_zero[0], s5_factor_zero};
    s7_scale_mantissa <= {s7_scale_mantissa[15:0], s5_scale_mantissa};
    s7_scale_exponent <= {s7_scale_exponent[9:0], s5_scale_exponent};
  end

  // stage 8: span times itol, dp root times scale
  logic [32:0]       s8_span_product;
  logic signed [9:0] s8_span_exponent;
  logic              s8_span_zero;
  logic [32:0]       s8_dp_product;
  logic signed [9:0] s8_dp_exponent;
  logic              s8_dp_zero;

  always_ff @(posedge gated_clk) begin
    s8_span_product <= span_root * itol_line[6*24 +: 16];
    s8_span_exponent <= 10'(span_root_half) - 10'sd8 + 10'(signed'(itol_line[6*24+16 +: 8]));
    s8_span_zero <= span_root_zero;
    s8_dp_product <= dp_root * s7_scale_mantissa[31:16];
    s8_dp_exponent <= 10'(dp_root_half) - 10'sd8 + signed'(s7_scale_exponent[19:10]);
    s8_dp_zero <= dp_root_zero;
  end

  // stage 9: one taken off a conic's span product, dp term to 16 bits
  //
  // the span product is below 2^26 and at least 2^30 units, so its exponent is negative and the
  // one lies at bit -exponent; from bit 33 up it is above the product
  logic [9:0]  one_position;
  logic [33:0] one_taken;
  logic        one_past;

  assign one_position = 10'(-s8_span_exponent);
  assign one_past = one_position > 10'd33;
  assign one_taken = {1'b0, s8_span_product} - (34'd1 << one_position[5:0]);

  logic              a_zero;
  logic [15:0]       a_mantissa;
  logic signed [7:0] a_shift;

  tess_float_ceil #(
    .IN  (33),
    .OUT (16)
  ) u_dp_term (
    .value    (s8_dp_product),
    .zero     (a_zero),
    .mantissa (a_mantissa),
    .shift    (a_shift)
  );

  span_exponent_negative : assert property (@(posedge gated_clk) valid[8] && conic_line[7] && !force_line[7] && !s8_span_zero
                                   |-> s8_span_exponent < 0);

  logic [32:0]       s9_difference;
  logic signed [9:0] s9_difference_exponent;
  logic [15:0]       s9_a_mantissa;
  logic signed [9:0] s9_a_exponent;
  logic              s9_a_zero;

  always_ff @(posedge gated_clk) begin
    if (s8_span_zero | (conic_line[7] & (one_past | one_taken[33] | (one_taken[32:0] == '0)))) begin
      s9_difference <= '0;
    end else if (conic_line[7]) begin
      s9_difference <= one_taken[32:0];
    end else begin
      s9_difference <= s8_span_product;
    end
    s9_difference_exponent <= s8_span_exponent;
    s9_a_mantissa <= a_mantissa;
    s9_a_exponent <= s8_dp_exponent + 10'(a_shift);
    s9_a_zero <= s8_dp_zero | a_zero;
  end

  // stage 10: c to 14 bits
  logic              c_zero;
  logic [13:0]       c_mantissa;
  logic signed [7:0] c_shift;

  tess_float_ceil #(
    .IN  (33),
    .OUT (14)
  ) u_c (
    .value    (s9_difference),
    .zero     (c_zero),
    .mantissa (c_mantissa),
    .shift    (c_shift)
  );

  logic [13:0]       s10_c_mantissa;
  logic signed [9:0] s10_c_exponent;
  logic              s10_c_zero;
  logic [15:0]       s10_a_mantissa;
  logic signed [9:0] s10_a_exponent;
  logic              s10_a_zero;

  always_ff @(posedge gated_clk) begin
    s10_c_mantissa <= c_mantissa;
    s10_c_exponent <= s9_difference_exponent + 10'(c_shift);
    s10_c_zero <= c_zero;
    s10_a_mantissa <= s9_a_mantissa;
    s10_a_exponent <= s9_a_exponent;
    s10_a_zero <= s9_a_zero;
  end

  // the factor waits from stage 7 to stage 10 in a line of its own
  logic [3*16-1:0] factor_mantissa_line;
  logic [3*10-1:0] factor_exponent_line;
  logic [2:0]      factor_zero_line;

  always_ff @(posedge gated_clk) begin
    factor_mantissa_line <= {factor_mantissa_line[2*16-1:0], s7_factor_mantissa[31:16]};
    factor_exponent_line <= {factor_exponent_line[2*10-1:0], s7_factor_exponent[19:10]};
    factor_zero_line <= {factor_zero_line[1:0], s7_factor_zero[1]};
  end

  // stage 11: c times the factor
  logic [29:0]       s11_b_product;
  logic signed [9:0] s11_b_exponent;
  logic              s11_b_zero;
  logic [15:0]       s11_a_mantissa;
  logic signed [9:0] s11_a_exponent;
  logic              s11_a_zero;

  always_ff @(posedge gated_clk) begin
    s11_b_product <= s10_c_mantissa * factor_mantissa_line[2*16 +: 16];
    s11_b_exponent <= s10_c_exponent + signed'(factor_exponent_line[2*10 +: 10]);
    s11_b_zero <= s10_c_zero | factor_zero_line[2];
    s11_a_mantissa <= s10_a_mantissa;
    s11_a_exponent <= s10_a_exponent;
    s11_a_zero <= s10_a_zero;
  end

  // stage 12: a + b, the smaller term shifted down and rounded up by the OR of what it loses
  logic [29:0]       a_wide;
  logic signed [9:0] a_wide_exponent;
  logic              a_leads;
  logic [29:0]       sum_large;
  logic [29:0]       sum_small;
  logic signed [9:0] sum_exponent;
  logic [9:0]        sum_distance;
  logic [29:0]       small_shifted;
  logic              small_sticky;

  assign a_wide = {s11_a_mantissa, 14'b0};
  assign a_wide_exponent = s11_a_exponent - 10'sd14;
  assign a_leads = s11_b_zero | (~s11_a_zero & (a_wide_exponent >= s11_b_exponent));
  assign sum_large = a_leads ? a_wide : s11_b_product;
  assign sum_small = s11_a_zero ? '0 : (s11_b_zero ? '0 : (a_leads ? s11_b_product : a_wide));
  assign sum_exponent = a_leads ? a_wide_exponent : s11_b_exponent;
  assign sum_distance = a_leads ? 10'(a_wide_exponent - s11_b_exponent) : 10'(s11_b_exponent - a_wide_exponent);

  always_comb begin
    if (sum_distance >= 10'd30) begin
      small_shifted = '0;
      small_sticky = |sum_small;
    end else begin
      small_shifted = sum_small >> sum_distance[4:0];
      small_sticky = |(sum_small & ~(30'h3fffffff << sum_distance[4:0]));
    end
  end

  logic [30:0]       s12_sum;
  logic signed [9:0] s12_sum_exponent;

  always_ff @(posedge gated_clk) begin
    s12_sum <= ((s11_a_zero & s11_b_zero) ? 31'd0 : 31'(sum_large)) + 31'(small_shifted) + 31'(small_sticky);
    s12_sum_exponent <= sum_exponent;
  end

  // stage 13: z to 16 bits and the segment of its root
  logic              z_zero;
  logic [15:0]       z_mantissa;
  logic signed [7:0] z_shift;
  logic signed [9:0] z_exponent;
  logic [16:0]       z_root_in;

  tess_float_ceil #(
    .IN  (31),
    .OUT (16)
  ) u_z (
    .value    (s12_sum),
    .zero     (z_zero),
    .mantissa (z_mantissa),
    .shift    (z_shift)
  );

  assign z_exponent = s12_sum_exponent + 10'(z_shift);
  assign z_root_in = z_exponent[0] ? {z_mantissa, 1'b0} : {1'b0, z_mantissa};

  logic [16:0] y_base;
  logic [11:0] y_slope;

  tess_segment_root_table u_y_table (
    .index ({z_root_in[16], z_root_in[16] ? z_root_in[15:11] : z_root_in[14:10]}),
    .base  (y_base),
    .slope (y_slope)
  );

  logic [16:0]       s13_y_base;
  logic [11:0]       s13_y_slope;
  logic [10:0]       s13_y_offset;
  logic signed [8:0] s13_y_half;
  logic              s13_y_zero;

  always_ff @(posedge gated_clk) begin
    s13_y_base <= y_base;
    s13_y_slope <= y_slope;
    s13_y_offset <= z_root_in[16] ? z_root_in[10:0] : {1'b0, z_root_in[9:0]};
    s13_y_half <= 9'(z_exponent >>> 1);
    s13_y_zero <= z_zero;
  end

  // stage 14: slope times offset
  logic [16:0]       s14_y_base;
  logic [22:0]       s14_y_rise;
  logic signed [8:0] s14_y_half;
  logic              s14_y_zero;

  always_ff @(posedge gated_clk) begin
    s14_y_base <= s13_y_base;
    s14_y_rise <= s13_y_slope * s13_y_offset;
    s14_y_half <= s13_y_half;
    s14_y_zero <= s13_y_zero;
  end

  // stage 15: y = T 2^(half - 8) rounded up to the count, then the clamp
  logic [16:0] y_root;
  logic [8:0]  y_drop;
  logic [16:0] y_whole;
  logic        y_sticky;
  logic [16:0] y_ceiling;
  logic        y_large;
  logic [10:0] clamp_now;

  assign y_root = s14_y_base + 17'(s14_y_rise[22:12]) + 17'(|s14_y_rise[11:0]);
  assign y_drop = 9'(9'sd8 - s14_y_half);
  assign clamp_now = clamp_line[13*11 +: 11];

  always_comb begin
    // y_drop is at least 1 wherever the count is below the clamp, and from 18 up y is below 1
    y_large = s14_y_half >= 9'sd8;
    if (y_drop >= 9'd18) begin
      y_whole = '0;
      y_sticky = 1'b1;
    end else begin
      y_whole = y_root >> y_drop[4:0];
      y_sticky = |(y_root & ~(17'h1ffff << y_drop[4:0]));
    end
    y_ceiling = y_whole + 17'(y_sticky);
  end

  always_ff @(posedge gated_clk) begin
    if (force_line[13] | y_large | (y_ceiling > 17'(clamp_now))) begin
      out_count <= clamp_now;
    end else if (s14_y_zero | (y_ceiling == '0)) begin
      out_count <= 11'd1;
    end else begin
      out_count <= 11'(y_ceiling);
    end
  end

endmodule
