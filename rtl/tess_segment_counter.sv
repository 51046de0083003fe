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

  localparam int LAST = 19;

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
  // is sampled on the falling edge of clk, where one that rose on the edge before is still high
  gate_stopped : assert property (@(negedge clk) !scan_en && !gate_force && !in_valid && valid == '0 |=> !gated_clk);
  gate_running : assert property (@(negedge clk) gate_force |=> gated_clk);

  function automatic logic greater(
    input logic              zero_a,
    input logic [15:0]       mantissa_a,
    input logic signed [9:0] exponent_a,
    input logic              zero_b,
    input logic [15:0]       mantissa_b,
    input logic signed [9:0] exponent_b
  );
    return ~zero_a & (zero_b | (exponent_a > exponent_b)
                      | ((exponent_a == exponent_b) & (mantissa_a > mantissa_b)));
  endfunction

  // stage 0: record and configuration
  logic signed [23:0] s0_x [4];
  logic signed [23:0] s0_y [4];
  logic [15:0]        s0_w;
  logic               s0_conic;
  logic               s0_tol_zero;
  logic [15:0]        s0_itol_mantissa;
  logic signed [7:0]  s0_itol_exponent;
  logic [10:0]        s0_clamp;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      s0_x[i] <= in_record[48*i +: 24];
      s0_y[i] <= in_record[48*i+24 +: 24];
    end
    s0_w <= in_record[REC_W_LSB +: 16];
    s0_conic <= in_record[REC_KIND];
    s0_tol_zero <= cfg_tol_zero;
    s0_itol_mantissa <= cfg_itol[15:0];
    s0_itol_exponent <= signed'(cfg_itol[23:16]);
    s0_clamp <= cfg_clamp;
  end

  // stage 1: lane values, conic weight products
  //
  // a lane is v = 2a - (b + c) before its magnitude is taken: for a cubic a is the middle of
  // three points and b, c the outer ones, so |v| = |D|; for a conic a is the point itself and
  // b + c = min + max, so |p - C| is (v + 1) >> 1 for v >= 0 and (-v) >> 1 for v < 0
  logic signed [24:0] ends_sum [2];
  logic signed [25:0] lane_value [6];

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [23:0] point [4];
    logic               below_01;
    logic               below_02;
    logic               below_12;
    logic signed [24:0] sum_01;
    logic signed [24:0] sum_12;
    logic signed [24:0] sum_13;
    logic signed [24:0] extremes;

    for (genvar i = 0; i < 4; i++) begin : g_point
      assign point[i] = (axis == 1) ? s0_y[i] : s0_x[i];
    end

    // min + max of the three conic points is the pair sum without the median, so the sums
    // are formed beside the compares and only selected by them
    assign below_01 = point[0] < point[1];
    assign below_02 = point[0] < point[2];
    assign below_12 = point[1] < point[2];
    assign sum_01 = 25'(point[0]) + 25'(point[1]);
    assign sum_12 = 25'(point[1]) + 25'(point[2]);
    assign sum_13 = 25'(point[1]) + 25'(point[3]);
    assign ends_sum[axis] = 25'(point[0]) + 25'(point[2]);

    always_comb begin
      if (below_01 ^ below_02) begin
        extremes = sum_12;
      end else if (below_01 ^ below_12) begin
        extremes = sum_01;
      end else begin
        extremes = ends_sum[axis];
      end
    end

    for (genvar index = 0; index < 3; index++) begin : g_lane_value
      logic signed [23:0] centre;
      logic signed [24:0] others;

      if (index == 2) begin : g_conic_only
        assign centre = point[2];
        assign others = extremes;
        assign lane_value[2*index+axis] = s0_conic ? (26'(centre) <<< 1) - 26'(others) : '0;
      end else begin : g_shared
        assign centre = s0_conic ? point[index] : point[index+1];
        assign others = s0_conic ? extremes : ((index == 0) ? ends_sum[axis] : sum_13);
        assign lane_value[2*index+axis] = (26'(centre) <<< 1) - 26'(others);
      end
    end
  end

  // fields that ride along unchanged, indexed by stage
  logic              conic_q [1:16];
  logic              force_q [1:17];
  logic [10:0]       clamp_q [1:18];
  logic [15:0]       itol_mantissa_q [1:12];
  logic signed [7:0] itol_exponent_q [1:11];
  logic signed [4:0] weight_shift_q [1:15];
  logic [15:0]       weight_distance_q [2:10];
  logic              weight_term_zero_q;
  logic [15:0]       weight_term_mantissa_q;
  logic signed [9:0] weight_term_exponent_q;

  // stage 1 continued: conic weight products with P1 offset to unsigned
  logic [16:0] weight_distance;
  logic [14:0] weight_low;
  logic [3:0]  weight_lead;
  logic [23:0] middle_x;
  logic [23:0] middle_y;

  assign weight_distance = 17'd16384 - {1'b0, s0_w};
  assign weight_low = (s0_w > 16'd16384) ? 15'd16384 : s0_w[14:0];
  assign middle_x = {~s0_x[1][23], s0_x[1][22:0]};
  assign middle_y = {~s0_y[1][23], s0_y[1][22:0]};

  always_comb begin
    weight_lead = '0;
    for (int i = 0; i < 15; i++) begin
      if (weight_low[i]) begin
        weight_lead = i[3:0];
      end
    end
  end

  logic signed [25:0] s1_lane_value [6];
  logic               s1_lane_conic [6];
  logic signed [24:0] s1_ends_x;
  logic signed [24:0] s1_ends_y;
  logic [27:0]        s1_weight_part_x [2];
  logic [27:0]        s1_weight_part_y [2];
  logic [15:0]        s1_w;
  logic [15:0]        s1_weight_distance;
  logic [13:0]        s1_weight_divisor;

  always_ff @(posedge gated_clk) begin
    s1_lane_value <= lane_value;
    // one copy of the curve kind per lane, to keep the fanout of the flag off the stage 2 path
    s1_lane_conic <= '{6{s0_conic}};
    s1_ends_x <= ends_sum[0];
    s1_ends_y <= ends_sum[1];
    for (int i = 0; i < 2; i++) begin
      s1_weight_part_x[i] <= s0_w * middle_x[12*i +: 12];
      s1_weight_part_y[i] <= s0_w * middle_y[12*i +: 12];
    end
    s1_w <= s0_w;
    s1_weight_distance <= weight_distance[16] ? 16'(-weight_distance) : weight_distance[15:0];
    s1_weight_divisor <= 14'((weight_low << (4'd14 - weight_lead)) >> 1);
  end

  // floor(2^44 / divisor) for the weight divisor, ready at stage 15
  logic [31:0] s15_reciprocal;

  tess_segment_reciprocal u_reciprocal (
    .clk      (gated_clk),
    .divisor  (s1_weight_divisor),
    .quotient (s15_reciprocal)
  );

  // stage 2: lanes to F, conic dp
  logic              lane_zero [6];
  logic [15:0]       lane_mantissa [6];
  logic              lane_round [6];
  logic signed [9:0] lane_exponent [6];

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane_convert
    logic        negative;
    logic [25:0] folded;
    logic [25:0] total;
    logic [25:0] magnitude;
    logic [4:0]  lead;

    // |v| for a cubic, and (|v| + 1) >> 1 or |v| >> 1 for a conic, from one increment of v or ~v
    assign negative = s1_lane_value[lane][25];
    assign folded = s1_lane_value[lane] ^ {26{negative}};
    assign total = folded + 26'(s1_lane_conic[lane] | negative);
    assign magnitude = s1_lane_conic[lane] ? total >> 1 : total;

    tess_float_lead #(
      .WIDTH (26)
    ) u_lead (
      .magnitude (magnitude),
      .lead      (lead)
    );

    tess_float_convert #(
      .WIDTH (26)
    ) u_convert (
      .magnitude (magnitude),
      .lead      (lead),
      .zero      (lane_zero[lane]),
      .mantissa  (lane_mantissa[lane]),
      .round_up  (lane_round[lane]),
      .exponent  (lane_exponent[lane])
    );
  end

  // dp = (P0 + P2) 2^14 - 2 w P1, signed here and made a magnitude in the next stage;
  // the half products hold w (P1 + 2^23), so 2^24 w is added back
  logic [41:0] dp_ends_x;
  logic [41:0] dp_ends_y;
  logic [41:0] dp_weight_x;
  logic [41:0] dp_weight_y;
  logic [41:0] dp_offset;
  logic [41:0] dp_x;
  logic [41:0] dp_y;

  assign dp_ends_x = 42'(s1_ends_x) << 14;
  assign dp_ends_y = 42'(s1_ends_y) << 14;
  assign dp_weight_x = (42'(s1_weight_part_x[1]) << 13) + (42'(s1_weight_part_x[0]) << 1);
  assign dp_weight_y = (42'(s1_weight_part_y[1]) << 13) + (42'(s1_weight_part_y[0]) << 1);
  assign dp_offset = 42'(s1_w) << 24;
  assign dp_x = dp_ends_x + dp_offset - dp_weight_x;
  assign dp_y = dp_ends_y + dp_offset - dp_weight_y;

  logic [4:0]        weight_term_lead;
  logic              weight_term_zero;
  logic [15:0]       weight_term_mantissa;
  logic signed [9:0] weight_term_exponent;

  tess_float_lead #(
    .WIDTH (17)
  ) u_weight_term_lead (
    .magnitude ({1'b0, weight_distance_q[10]}),
    .lead      (weight_term_lead)
  );

  // the weight term goes to F only at stage 10, so that 16 bits ride along instead of 27;
  // |2^15 - 2w| is even, so its F value is exact
  tess_float_convert #(
    .WIDTH (17)
  ) u_weight_term (
    .magnitude ({1'b0, weight_distance_q[10]}),
    .lead      (weight_term_lead),
    .zero      (weight_term_zero),
    .mantissa  (weight_term_mantissa),
    .round_up  (),
    .exponent  (weight_term_exponent)
  );

  always_ff @(posedge gated_clk) begin
    conic_q[1] <= s0_conic;
    force_q[1] <= s0_tol_zero | (s0_conic & (s0_w == '0));
    clamp_q[1] <= s0_clamp;
    itol_mantissa_q[1] <= s0_itol_mantissa;
    itol_exponent_q[1] <= s0_itol_exponent;
    weight_shift_q[1] <= 5'sd13 - 5'(weight_lead);
    weight_distance_q[2] <= s1_weight_distance;
    weight_term_zero_q <= weight_term_zero;
    weight_term_mantissa_q <= weight_term_mantissa;
    weight_term_exponent_q <= weight_term_exponent - 10'sd13;
    for (int k = 2; k <= 18; k++) begin
      clamp_q[k] <= clamp_q[k-1];
    end
    for (int k = 2; k <= 17; k++) begin
      force_q[k] <= force_q[k-1];
    end
    for (int k = 2; k <= 16; k++) begin
      conic_q[k] <= conic_q[k-1];
    end
    for (int k = 2; k <= 15; k++) begin
      weight_shift_q[k] <= weight_shift_q[k-1];
    end
    for (int k = 2; k <= 12; k++) begin
      itol_mantissa_q[k] <= itol_mantissa_q[k-1];
    end
    for (int k = 2; k <= 11; k++) begin
      itol_exponent_q[k] <= itol_exponent_q[k-1];
    end
    for (int k = 3; k <= 10; k++) begin
      weight_distance_q[k] <= weight_distance_q[k-1];
    end
  end

  // a lane exponent lies in [-15, 11] and a dp exponent in [-15, 26], so they and their doubles
  // are carried in 6 and 7 bits
  logic              s2_lane_zero [6];
  logic [15:0]       s2_lane_mantissa [6];
  logic              s2_lane_round [6];
  logic signed [5:0] s2_lane_exponent [6];
  logic [41:0]       s2_dp [2];

  always_ff @(posedge gated_clk) begin
    s2_lane_zero <= lane_zero;
    s2_lane_mantissa <= lane_mantissa;
    s2_lane_round <= lane_round;
    for (int i = 0; i < 6; i++) begin
      s2_lane_exponent[i] <= 6'(lane_exponent[i]);
    end
    s2_dp[0] <= dp_x;
    s2_dp[1] <= dp_y;
  end

  // stage 3: lane squares, dp magnitudes and leading ones
  logic [40:0] dp_magnitude [2];
  logic [5:0]  dp_lead [2];

  for (genvar i = 0; i < 2; i++) begin : g_dp_lead
    assign dp_magnitude[i] = 41'((s2_dp[i] ^ {42{s2_dp[i][41]}}) + 42'(s2_dp[i][41]));

    tess_float_lead #(
      .WIDTH (41)
    ) u_lead (
      .magnitude (dp_magnitude[i]),
      .lead      (dp_lead[i])
    );
  end

  // (m + c)^2 with the round-up bit c as one more partial product; only the bits that the
  // alignment rounds with are kept
  logic [31:0] lane_square [6];

  for (genvar i = 0; i < 6; i++) begin : g_lane_square
    assign lane_square[i] = 32'(s2_lane_mantissa[i]) * 32'(s2_lane_mantissa[i])
                          + (s2_lane_round[i] ? {15'b0, s2_lane_mantissa[i], 1'b1} : 32'b0);
  end

  logic              s3_lane_zero [6];
  logic [17:0]       s3_lane_square [6];
  logic signed [6:0] s3_lane_exponent [6];
  logic signed [6:0] s3_pair_difference [3];
  logic [40:0]       s3_dp [2];
  logic [5:0]        s3_dp_lead [2];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 6; i++) begin
      s3_lane_zero[i] <= s2_lane_zero[i];
      s3_lane_square[i] <= {lane_square[i][31:15], |lane_square[i][14:0]};
      s3_lane_exponent[i] <= s2_lane_exponent[i] + s2_lane_exponent[i];
    end
    for (int i = 0; i < 3; i++) begin
      s3_pair_difference[i] <= (s2_lane_exponent[2*i] - s2_lane_exponent[2*i+1]) <<< 1;
    end
    s3_dp <= dp_magnitude;
    s3_dp_lead <= dp_lead;
  end

  // stage 4: lane pairs aligned, dp to F
  logic              pair_zero [3];
  logic [16:0]       pair_leading [3];
  logic [16:0]       pair_trailing [3];
  logic              pair_sticky [3];
  logic signed [9:0] pair_exponent [3];

  for (genvar i = 0; i < 3; i++) begin : g_pair_align
    tess_float_align u_align (
      .zero_a              (s3_lane_zero[2*i]),
      .product_a           (s3_lane_square[2*i]),
      .exponent_a          (10'(s3_lane_exponent[2*i])),
      .zero_b              (s3_lane_zero[2*i+1]),
      .product_b           (s3_lane_square[2*i+1]),
      .exponent_b          (10'(s3_lane_exponent[2*i+1])),
      .exponent_difference (10'(s3_pair_difference[i])),
      .zero                (pair_zero[i]),
      .leading             (pair_leading[i]),
      .trailing            (pair_trailing[i]),
      .sticky              (pair_sticky[i]),
      .exponent            (pair_exponent[i])
    );
  end

  logic              dp_zero [2];
  logic [15:0]       dp_mantissa [2];
  logic              dp_round [2];
  logic signed [9:0] dp_exponent [2];

  for (genvar i = 0; i < 2; i++) begin : g_dp_convert
    tess_float_convert #(
      .WIDTH (41)
    ) u_convert (
      .magnitude (s3_dp[i]),
      .lead      (s3_dp_lead[i]),
      .zero      (dp_zero[i]),
      .mantissa  (dp_mantissa[i]),
      .round_up  (dp_round[i]),
      .exponent  (dp_exponent[i])
    );
  end

  logic              s4_pair_zero [3];
  logic [16:0]       s4_pair_leading [3];
  logic [16:0]       s4_pair_trailing [3];
  logic              s4_pair_sticky [3];
  logic signed [9:0] s4_pair_exponent [3];
  logic              s4_dp_zero [2];
  logic [15:0]       s4_dp_mantissa [2];
  logic              s4_dp_round [2];
  logic signed [5:0] s4_dp_exponent [2];

  always_ff @(posedge gated_clk) begin
    s4_pair_zero <= pair_zero;
    s4_pair_leading <= pair_leading;
    s4_pair_trailing <= pair_trailing;
    s4_pair_sticky <= pair_sticky;
    s4_pair_exponent <= pair_exponent;
    s4_dp_zero <= dp_zero;
    s4_dp_mantissa <= dp_mantissa;
    s4_dp_round <= dp_round;
    for (int i = 0; i < 2; i++) begin
      s4_dp_exponent[i] <= 6'(dp_exponent[i]);
    end
  end

  // stage 5: lane sums, dp squares or itol squared
  logic              sum_zero [3];
  logic [15:0]       sum_mantissa [3];
  logic signed [9:0] sum_exponent [3];

  for (genvar i = 0; i < 3; i++) begin : g_pair_sum
    tess_float_sum u_sum (
      .zero_in     (s4_pair_zero[i]),
      .leading     (s4_pair_leading[i]),
      .trailing    (s4_pair_trailing[i]),
      .sticky      (s4_pair_sticky[i]),
      .exponent_in (s4_pair_exponent[i]),
      .zero        (sum_zero[i]),
      .mantissa    (sum_mantissa[i]),
      .exponent    (sum_exponent[i])
    );
  end

  // a cubic has no dp, so its first squarer forms itol squared instead
  logic [15:0] square_input [2];
  logic        square_round [2];
  logic [31:0] dp_square [2];

  assign square_input[0] = conic_q[4] ? s4_dp_mantissa[0] : itol_mantissa_q[4];
  assign square_round[0] = conic_q[4] & s4_dp_round[0];
  assign square_input[1] = s4_dp_mantissa[1];
  assign square_round[1] = s4_dp_round[1];

  for (genvar i = 0; i < 2; i++) begin : g_dp_square
    assign dp_square[i] = 32'(square_input[i]) * 32'(square_input[i])
                        + (square_round[i] ? {15'b0, square_input[i], 1'b1} : 32'b0);
  end

  logic              s5_sum_zero [3];
  logic [15:0]       s5_sum_mantissa [3];
  logic signed [9:0] s5_sum_exponent [3];
  logic              s5_dp_zero [2];
  logic [17:0]       s5_dp_square [2];
  logic signed [6:0] s5_dp_exponent [2];

  always_ff @(posedge gated_clk) begin
    s5_sum_zero <= sum_zero;
    s5_sum_mantissa <= sum_mantissa;
    s5_sum_exponent <= sum_exponent;
    for (int i = 0; i < 2; i++) begin
      s5_dp_zero[i] <= s4_dp_zero[i];
      s5_dp_square[i] <= {dp_square[i][31:15], |dp_square[i][14:0]};
      s5_dp_exponent[i] <= s4_dp_exponent[i] + s4_dp_exponent[i];
    end
  end

  // stage 6: the largest sum (radius squared, or L for a cubic), dp aligned, itol squared rounded
  logic [2:0] sum_pick;
  logic       first_over_second;
  logic       first_over_third;
  logic       second_over_third;

  assign first_over_second = ~greater(s5_sum_zero[1], s5_sum_mantissa[1], s5_sum_exponent[1],
                                      s5_sum_zero[0], s5_sum_mantissa[0], s5_sum_exponent[0]);
  assign first_over_third = ~greater(s5_sum_zero[2], s5_sum_mantissa[2], s5_sum_exponent[2],
                                     s5_sum_zero[0], s5_sum_mantissa[0], s5_sum_exponent[0]);
  assign second_over_third = ~greater(s5_sum_zero[2], s5_sum_mantissa[2], s5_sum_exponent[2],
                                      s5_sum_zero[1], s5_sum_mantissa[1], s5_sum_exponent[1]);
  assign sum_pick[0] = first_over_second & first_over_third;
  assign sum_pick[1] = ~first_over_second & second_over_third;
  assign sum_pick[2] = ~sum_pick[0] & ~sum_pick[1];

  logic              dp_pair_zero;
  logic [16:0]       dp_pair_leading;
  logic [16:0]       dp_pair_trailing;
  logic              dp_pair_sticky;
  logic signed [9:0] dp_pair_exponent;

  tess_float_align u_dp_align (
    .zero_a              (s5_dp_zero[0]),
    .product_a           (s5_dp_square[0]),
    .exponent_a          (10'(s5_dp_exponent[0])),
    .zero_b              (s5_dp_zero[1]),
    .product_b           (s5_dp_square[1]),
    .exponent_b          (10'(s5_dp_exponent[1])),
    .exponent_difference (10'(s5_dp_exponent[0]) - 10'(s5_dp_exponent[1])),
    .zero                (dp_pair_zero),
    .leading             (dp_pair_leading),
    .trailing            (dp_pair_trailing),
    .sticky              (dp_pair_sticky),
    .exponent            (dp_pair_exponent)
  );

  // itol squared for the cubic, from the top bits of its square as the alignment takes them
  logic [15:0]       itol_square_mantissa;
  logic signed [9:0] itol_square_exponent;

  tess_float_round #(
    .WIDTH (18)
  ) u_itol_square (
    .zero_in        (1'b0),
    .value          (s5_dp_square[0]),
    .value_exponent (10'(itol_exponent_q[5]) + 10'(itol_exponent_q[5]) + 10'sd14),
    .sticky_in      (1'b0),
    .zero           (),
    .mantissa       (itol_square_mantissa),
    .exponent       (itol_square_exponent)
  );

  logic              s6_largest_zero;
  logic [15:0]       s6_largest_mantissa;
  logic signed [9:0] s6_largest_exponent;
  logic              s6_dp_zero;
  logic [16:0]       s6_dp_leading;
  logic [16:0]       s6_dp_trailing;
  logic              s6_dp_sticky;
  logic signed [9:0] s6_dp_exponent;
  logic [15:0]       s6_itol_square_mantissa;
  logic signed [9:0] s6_itol_square_exponent;

  always_ff @(posedge gated_clk) begin
    s6_largest_zero <= (sum_pick[0] & s5_sum_zero[0]) | (sum_pick[1] & s5_sum_zero[1])
                     | (sum_pick[2] & s5_sum_zero[2]);
    s6_largest_mantissa <= ({16{sum_pick[0]}} & s5_sum_mantissa[0]) | ({16{sum_pick[1]}} & s5_sum_mantissa[1])
                         | ({16{sum_pick[2]}} & s5_sum_mantissa[2]);
    s6_largest_exponent <= ({10{sum_pick[0]}} & s5_sum_exponent[0]) | ({10{sum_pick[1]}} & s5_sum_exponent[1])
                         | ({10{sum_pick[2]}} & s5_sum_exponent[2]);
    s6_dp_zero <= dp_pair_zero;
    s6_dp_leading <= dp_pair_leading;
    s6_dp_trailing <= dp_pair_trailing;
    s6_dp_sticky <= dp_pair_sticky;
    s6_dp_exponent <= dp_pair_exponent;
    s6_itol_square_mantissa <= itol_square_mantissa;
    s6_itol_square_exponent <= itol_square_exponent;
  end

  // stage 7: radius root table, cubic L times itol squared, dp sum
  logic [19:0]       radius_base;
  logic [11:0]       radius_slope;
  logic [8:0]        radius_offset;
  logic signed [9:0] radius_exponent;

  tess_float_root_lookup u_radius_lookup (
    .mantissa    (s6_largest_mantissa),
    .exponent_in (s6_largest_exponent),
    .base        (radius_base),
    .slope       (radius_slope),
    .offset      (radius_offset),
    .exponent    (radius_exponent)
  );

  logic              dp_sum_zero;
  logic [15:0]       dp_sum_mantissa;
  logic signed [9:0] dp_sum_exponent;

  tess_float_sum u_dp_sum (
    .zero_in     (s6_dp_zero),
    .leading     (s6_dp_leading),
    .trailing    (s6_dp_trailing),
    .sticky      (s6_dp_sticky),
    .exponent_in (s6_dp_exponent),
    .zero        (dp_sum_zero),
    .mantissa    (dp_sum_mantissa),
    .exponent    (dp_sum_exponent)
  );

  // products keep only their bits 31 to 15 and the OR of the rest, which is all that rounding uses
  logic [31:0] cubic_product;

  assign cubic_product = s6_largest_mantissa * s6_itol_square_mantissa;

  logic              s7_radius_zero;
  logic [19:0]       s7_radius_base;
  logic [11:0]       s7_radius_slope;
  logic [8:0]        s7_radius_offset;
  logic [15:0]       s7_radius_mantissa;
  logic              s7_radius_odd;
  logic signed [9:0] s7_radius_exponent;
  logic              s7_cubic_zero;
  logic [17:0]       s7_cubic_product;
  logic signed [9:0] s7_cubic_exponent;
  logic              s7_dp_zero;
  logic [15:0]       s7_dp_mantissa;
  logic signed [9:0] s7_dp_exponent;

  always_ff @(posedge gated_clk) begin
    s7_radius_zero <= s6_largest_zero;
    s7_radius_base <= radius_base;
    s7_radius_slope <= radius_slope;
    s7_radius_offset <= radius_offset;
    s7_radius_mantissa <= s6_largest_mantissa;
    s7_radius_odd <= s6_largest_exponent[0];
    s7_radius_exponent <= radius_exponent;
    s7_cubic_zero <= s6_largest_zero;
    s7_cubic_product <= {cubic_product[31:15], |cubic_product[14:0]};
    s7_cubic_exponent <= s6_largest_exponent + s6_itol_square_exponent;
    s7_dp_zero <= dp_sum_zero;
    s7_dp_mantissa <= dp_sum_mantissa;
    s7_dp_exponent <= dp_sum_exponent;
  end

  // stage 8: radius root estimate, cubic product rounded
  logic [16:0]       radius_estimate;
  logic              cubic_zero;
  logic [15:0]       cubic_mantissa;
  logic signed [9:0] cubic_exponent;

  tess_float_root_estimate u_radius_estimate (
    .base     (s7_radius_base),
    .slope    (s7_radius_slope),
    .offset   (s7_radius_offset),
    .estimate (radius_estimate)
  );

  tess_float_round #(
    .WIDTH (18)
  ) u_cubic_round (
    .zero_in        (s7_cubic_zero),
    .value          (s7_cubic_product),
    .value_exponent (s7_cubic_exponent + 10'sd14),
    .sticky_in      (1'b0),
    .zero           (cubic_zero),
    .mantissa       (cubic_mantissa),
    .exponent       (cubic_exponent)
  );

  logic              s8_radius_zero;
  logic [16:0]       s8_radius_estimate;
  logic [15:0]       s8_radius_mantissa;
  logic              s8_radius_odd;
  logic signed [9:0] s8_radius_exponent;
  logic              s8_cubic_zero;
  logic [15:0]       s8_cubic_mantissa;
  logic signed [9:0] s8_cubic_exponent;
  logic              s8_dp_zero;
  logic [15:0]       s8_dp_mantissa;
  logic signed [9:0] s8_dp_exponent;

  always_ff @(posedge gated_clk) begin
    s8_radius_zero <= s7_radius_zero;
    s8_radius_estimate <= radius_estimate;
    s8_radius_mantissa <= s7_radius_mantissa;
    s8_radius_odd <= s7_radius_odd;
    s8_radius_exponent <= s7_radius_exponent + 10'(itol_exponent_q[7]);
    s8_cubic_zero <= cubic_zero;
    s8_cubic_mantissa <= cubic_mantissa;
    s8_cubic_exponent <= cubic_exponent;
    s8_dp_zero <= s7_dp_zero;
    s8_dp_mantissa <= s7_dp_mantissa;
    s8_dp_exponent <= s7_dp_exponent;
  end

  // stage 9: radius root checked beside r times itol in halves, cubic z = mul(., 9/16)
  logic              radius_short;
  logic [19:0]       cubic_nine;
  logic              cubic_z_zero;
  logic [15:0]       cubic_z_mantissa;
  logic signed [9:0] cubic_z_exponent;

  tess_float_root_check u_radius_check (
    .estimate (s8_radius_estimate),
    .mantissa (s8_radius_mantissa),
    .odd      (s8_radius_odd),
    .short    (radius_short)
  );

  assign cubic_nine = {1'b0, s8_cubic_mantissa, 3'b0} + {4'b0, s8_cubic_mantissa};

  tess_float_round #(
    .WIDTH (20)
  ) u_cubic_z (
    .zero_in        (s8_cubic_zero),
    .value          (cubic_nine),
    .value_exponent (s8_cubic_exponent - 10'sd4),
    .sticky_in      (1'b0),
    .zero           (cubic_z_zero),
    .mantissa       (cubic_z_mantissa),
    .exponent       (cubic_z_exponent)
  );

  logic              s9_radius_zero;
  logic              s9_radius_short;
  logic              s9_radius_top;
  logic [23:0]       s9_radius_low;
  logic [23:0]       s9_radius_high;
  logic signed [9:0] s9_radius_exponent;
  logic              s9_root_zero;
  logic [15:0]       s9_root_mantissa;
  logic signed [9:0] s9_root_exponent;

  // from here one root unit serves the conic dp sum and the cubic z
  always_ff @(posedge gated_clk) begin
    s9_radius_zero <= s8_radius_zero;
    s9_radius_short <= radius_short;
    s9_radius_top <= s8_radius_estimate[16];
    s9_radius_low <= s8_radius_estimate[15:0] * itol_mantissa_q[8][7:0];
    s9_radius_high <= s8_radius_estimate[15:0] * itol_mantissa_q[8][15:8];
    s9_radius_exponent <= s8_radius_exponent;
    s9_root_zero <= conic_q[8] ? s8_dp_zero : cubic_z_zero;
    s9_root_mantissa <= conic_q[8] ? s8_dp_mantissa : cubic_z_mantissa;
    s9_root_exponent <= conic_q[8] ? s8_dp_exponent : cubic_z_exponent;
  end

  // stage 10: u = mul(r, itol) with r = g + j, shared root table
  logic [31:0]       radius_product;
  logic              u_zero;
  logic [15:0]       u_mantissa;
  logic signed [9:0] u_exponent;
  logic [19:0]       root_base;
  logic [11:0]       root_slope;
  logic [8:0]        root_offset;
  logic signed [9:0] root_exponent;

  assign radius_product = 32'(s9_radius_low) + {s9_radius_high, 8'b0}
                        + (s9_radius_top ? {itol_mantissa_q[9], 16'b0} : 32'b0)
                        + (s9_radius_short ? {16'b0, itol_mantissa_q[9]} : 32'b0);

  tess_float_round #(
    .WIDTH (32)
  ) u_u_round (
    .zero_in        (s9_radius_zero),
    .value          (radius_product),
    .value_exponent (s9_radius_exponent),
    .sticky_in      (1'b0),
    .zero           (u_zero),
    .mantissa       (u_mantissa),
    .exponent       (u_exponent)
  );

  tess_float_root_lookup u_root_lookup (
    .mantissa    (s9_root_mantissa),
    .exponent_in (s9_root_exponent),
    .base        (root_base),
    .slope       (root_slope),
    .offset      (root_offset),
    .exponent    (root_exponent)
  );

  logic              s10_u_zero;
  logic [15:0]       s10_u_mantissa;
  logic signed [9:0] s10_u_exponent;
  logic              s10_root_zero;
  logic [19:0]       s10_root_base;
  logic [11:0]       s10_root_slope;
  logic [8:0]        s10_root_offset;
  logic [15:0]       s10_root_mantissa;
  logic              s10_root_odd;
  logic signed [9:0] s10_root_exponent;

  always_ff @(posedge gated_clk) begin
    s10_u_zero <= u_zero;
    s10_u_mantissa <= u_mantissa;
    s10_u_exponent <= u_exponent;
    s10_root_zero <= s9_root_zero;
    s10_root_base <= root_base;
    s10_root_slope <= root_slope;
    s10_root_offset <= root_offset;
    s10_root_mantissa <= s9_root_mantissa;
    s10_root_odd <= s9_root_exponent[0];
    s10_root_exponent <= root_exponent;
  end

  // stage 11: v = sub1(u), shared root estimate
  logic              v_zero;
  logic [15:0]       v_mantissa;
  logic signed [9:0] v_exponent;
  logic [16:0]       root_estimate;

  tess_float_decrement u_decrement (
    .zero_in     (s10_u_zero),
    .mantissa_in (s10_u_mantissa),
    .exponent_in (s10_u_exponent),
    .zero        (v_zero),
    .mantissa    (v_mantissa),
    .exponent    (v_exponent)
  );

  tess_float_root_estimate u_root_estimate (
    .base     (s10_root_base),
    .slope    (s10_root_slope),
    .offset   (s10_root_offset),
    .estimate (root_estimate)
  );

  logic              s11_v_zero;
  logic [15:0]       s11_v_mantissa;
  logic signed [9:0] s11_v_exponent;
  logic              s11_root_zero;
  logic [16:0]       s11_root_estimate;
  logic [15:0]       s11_root_mantissa;
  logic              s11_root_odd;
  logic signed [9:0] s11_root_exponent;

  always_ff @(posedge gated_clk) begin
    s11_v_zero <= v_zero;
    s11_v_mantissa <= v_mantissa;
    s11_v_exponent <= v_exponent;
    s11_root_zero <= s10_root_zero;
    s11_root_estimate <= root_estimate;
    s11_root_mantissa <= s10_root_mantissa;
    s11_root_odd <= s10_root_odd;
    s11_root_exponent <= s10_root_exponent;
  end

  // stage 12: shared root checked, a = mul(dpn, itol) in halves, b = mul(v, weight term)
  logic root_short;

  tess_float_root_check u_root_check (
    .estimate (s11_root_estimate),
    .mantissa (s11_root_mantissa),
    .odd      (s11_root_odd),
    .short    (root_short)
  );

  logic [31:0] b_product;

  assign b_product = s11_v_mantissa * weight_term_mantissa_q;

  logic              s12_root_zero;
  logic              s12_root_short;
  logic [16:0]       s12_root_estimate;
  logic signed [9:0] s12_root_exponent;
  logic [23:0]       s12_a_low;
  logic [23:0]       s12_a_high;
  logic signed [9:0] s12_a_exponent;
  logic              s12_b_zero;
  logic [17:0]       s12_b_product;
  logic signed [9:0] s12_b_exponent;

  always_ff @(posedge gated_clk) begin
    s12_root_zero <= s11_root_zero;
    s12_root_short <= root_short;
    s12_root_estimate <= s11_root_estimate;
    s12_root_exponent <= s11_root_exponent;
    s12_a_low <= s11_root_estimate[15:0] * itol_mantissa_q[11][7:0];
    s12_a_high <= s11_root_estimate[15:0] * itol_mantissa_q[11][15:8];
    s12_a_exponent <= s11_root_exponent - 10'sd14 + 10'(itol_exponent_q[11]);
    s12_b_zero <= s11_v_zero | weight_term_zero_q;
    s12_b_product <= {b_product[31:15], |b_product[14:0]};
    s12_b_exponent <= s11_v_exponent + weight_term_exponent_q;
  end

  // stage 13: a and b rounded, cubic sqrt(z) completed
  logic [31:0]       a_product;
  logic              a_zero;
  logic [15:0]       a_mantissa;
  logic signed [9:0] a_exponent;
  logic              b_zero;
  logic [15:0]       b_mantissa;
  logic signed [9:0] b_exponent;
  logic [16:0]       cubic_root;

  assign a_product = 32'(s12_a_low) + {s12_a_high, 8'b0}
                   + (s12_root_estimate[16] ? {itol_mantissa_q[12], 16'b0} : 32'b0)
                   + (s12_root_short ? {16'b0, itol_mantissa_q[12]} : 32'b0);

  tess_float_round #(
    .WIDTH (32)
  ) u_a_round (
    .zero_in        (s12_root_zero),
    .value          (a_product),
    .value_exponent (s12_a_exponent),
    .sticky_in      (1'b0),
    .zero           (a_zero),
    .mantissa       (a_mantissa),
    .exponent       (a_exponent)
  );

  tess_float_round #(
    .WIDTH (18)
  ) u_b_round (
    .zero_in        (s12_b_zero),
    .value          (s12_b_product),
    .value_exponent (s12_b_exponent + 10'sd14),
    .sticky_in      (1'b0),
    .zero           (b_zero),
    .mantissa       (b_mantissa),
    .exponent       (b_exponent)
  );

  assign cubic_root = s12_root_estimate + 17'(s12_root_short);

  logic              s13_a_zero;
  logic [15:0]       s13_a_mantissa;
  logic signed [9:0] s13_a_exponent;
  logic              s13_b_zero;
  logic [15:0]       s13_b_mantissa;
  logic signed [9:0] s13_b_exponent;
  logic              s13_cubic_zero;
  logic [15:0]       s13_cubic_mantissa;
  logic signed [9:0] s13_cubic_exponent;

  always_ff @(posedge gated_clk) begin
    s13_a_zero <= a_zero;
    s13_a_mantissa <= a_mantissa;
    s13_a_exponent <= a_exponent;
    s13_b_zero <= b_zero;
    s13_b_mantissa <= b_mantissa;
    s13_b_exponent <= b_exponent;
    s13_cubic_zero <= s12_root_zero;
    s13_cubic_mantissa <= cubic_root[16] ? 16'h8000 : cubic_root[15:0];
    s13_cubic_exponent <= s12_root_exponent + 10'(cubic_root[16]);
  end

  // stage 14: a and b aligned
  logic              ab_zero;
  logic [16:0]       ab_leading;
  logic [16:0]       ab_trailing;
  logic              ab_sticky;
  logic signed [9:0] ab_exponent;

  tess_float_align u_ab_align (
    .zero_a              (s13_a_zero),
    .product_a           ({s13_a_mantissa, 2'b0}),
    .exponent_a          (s13_a_exponent - 10'sd16),
    .zero_b              (s13_b_zero),
    .product_b           ({s13_b_mantissa, 2'b0}),
    .exponent_b          (s13_b_exponent - 10'sd16),
    .exponent_difference (s13_a_exponent - s13_b_exponent),
    .zero                (ab_zero),
    .leading             (ab_leading),
    .trailing            (ab_trailing),
    .sticky              (ab_sticky),
    .exponent            (ab_exponent)
  );

  logic              s14_ab_zero;
  logic [16:0]       s14_ab_leading;
  logic [16:0]       s14_ab_trailing;
  logic              s14_ab_sticky;
  logic signed [9:0] s14_ab_exponent;
  logic              s14_cubic_zero;
  logic [15:0]       s14_cubic_mantissa;
  logic signed [9:0] s14_cubic_exponent;

  always_ff @(posedge gated_clk) begin
    s14_ab_zero <= ab_zero;
    s14_ab_leading <= ab_leading;
    s14_ab_trailing <= ab_trailing;
    s14_ab_sticky <= ab_sticky;
    s14_ab_exponent <= ab_exponent;
    s14_cubic_zero <= s13_cubic_zero;
    s14_cubic_mantissa <= s13_cubic_mantissa;
    s14_cubic_exponent <= s13_cubic_exponent;
  end

  // stage 15: a + b
  logic              ab_sum_zero;
  logic [15:0]       ab_sum_mantissa;
  logic signed [9:0] ab_sum_exponent;

  tess_float_sum u_ab_sum (
    .zero_in     (s14_ab_zero),
    .leading     (s14_ab_leading),
    .trailing    (s14_ab_trailing),
    .sticky      (s14_ab_sticky),
    .exponent_in (s14_ab_exponent),
    .zero        (ab_sum_zero),
    .mantissa    (ab_sum_mantissa),
    .exponent    (ab_sum_exponent)
  );

  logic              s15_sum_zero;
  logic [15:0]       s15_sum_mantissa;
  logic signed [9:0] s15_sum_exponent;
  logic              s15_cubic_zero;
  logic [15:0]       s15_cubic_mantissa;
  logic signed [9:0] s15_cubic_exponent;

  always_ff @(posedge gated_clk) begin
    s15_sum_zero <= ab_sum_zero;
    s15_sum_mantissa <= ab_sum_mantissa;
    s15_sum_exponent <= ab_sum_exponent;
    s15_cubic_zero <= s14_cubic_zero;
    s15_cubic_mantissa <= s14_cubic_mantissa;
    s15_cubic_exponent <= s14_cubic_exponent;
  end

  // stages 16 and 17: (a + b) / weight as a product with the reciprocal plus one, in byte products
  logic              s16_sum_zero;
  logic [15:0]       s16_sum_mantissa;
  logic [23:0]       s16_quotient_part [4];
  logic signed [9:0] s16_quotient_exponent;
  logic              s16_cubic_zero;
  logic [15:0]       s16_cubic_mantissa;
  logic signed [9:0] s16_cubic_exponent;

  always_ff @(posedge gated_clk) begin
    s16_sum_zero <= s15_sum_zero;
    s16_sum_mantissa <= s15_sum_mantissa;
    for (int i = 0; i < 4; i++) begin
      s16_quotient_part[i] <= s15_sum_mantissa * s15_reciprocal[8*i +: 8];
    end
    s16_quotient_exponent <= s15_sum_exponent + 10'(weight_shift_q[15]) - 10'sd2;
    s16_cubic_zero <= s15_cubic_zero;
    s16_cubic_mantissa <= s15_cubic_mantissa;
    s16_cubic_exponent <= s15_cubic_exponent;
  end

  // the upper two byte products alone place the quotient within 2^-14, enough for the table
  logic [47:0]       quotient;
  logic [31:0]       quotient_rough;
  logic [15:0]       rough_mantissa;
  logic signed [9:0] rough_exponent;
  logic [22:0]       tail_low;
  logic [19:0]       tail_rise;
  logic [5:0]        tail_offset;

  assign quotient = 48'(s16_quotient_part[0]) + (48'(s16_quotient_part[1]) << 8)
                  + (48'(s16_quotient_part[2]) << 16) + (48'(s16_quotient_part[3]) << 24)
                  + 48'(s16_sum_mantissa);
  assign quotient_rough = 32'(s16_quotient_part[2]) + {s16_quotient_part[3], 8'b0};

  always_comb begin
    if (!conic_q[16]) begin
      rough_mantissa = s16_cubic_mantissa;
      rough_exponent = s16_cubic_exponent;
    end else if (quotient_rough[30]) begin
      rough_mantissa = quotient_rough[30:15];
      rough_exponent = s16_quotient_exponent + 10'sd1;
    end else begin
      rough_mantissa = quotient_rough[29:14];
      rough_exponent = s16_quotient_exponent;
    end
  end

  tess_segment_root_table u_root_table (
    .mantissa (rough_mantissa),
    .exponent (rough_exponent),
    .low      (tail_low),
    .rise     (tail_rise),
    .offset   (tail_offset)
  );

  logic              s17_zero;
  logic [16:0]       s17_value;
  logic              s17_sticky;
  logic signed [9:0] s17_exponent;
  logic [22:0]       s17_low;
  logic [19:0]       s17_rise;
  logic [5:0]        s17_offset;

  // bits 29 to 16 are zero exactly when the weight divides the numerator
  always_ff @(posedge gated_clk) begin
    s17_zero <= conic_q[16] ? s16_sum_zero : s16_cubic_zero;
    s17_value <= conic_q[16] ? quotient[46:30] : {1'b0, s16_cubic_mantissa};
    s17_sticky <= conic_q[16] & (|quotient[29:16]);
    s17_exponent <= conic_q[16] ? s16_quotient_exponent : s16_cubic_exponent;
    s17_low <= tail_low;
    s17_rise <= tail_rise;
    s17_offset <= tail_offset;
  end

  // stages 18 and 19: n = ceil(sqrt(y)) clamped, which is ceilint of the last F root
  logic [11:0] tail_estimate;
  logic        tail_zero;
  logic        tail_over;
  logic [20:0] tail_ceiling;

  tess_segment_root u_root (
    .low            (s17_low),
    .rise           (s17_rise),
    .offset         (s17_offset),
    .zero_in        (s17_zero),
    .value          (s17_value),
    .sticky         (s17_sticky),
    .value_exponent (s17_exponent),
    .estimate       (tail_estimate),
    .zero           (tail_zero),
    .over           (tail_over),
    .ceiling        (tail_ceiling)
  );

  logic        s18_zero;
  logic        s18_clamped;
  logic [11:0] s18_estimate;
  logic [20:0] s18_ceiling;

  always_ff @(posedge gated_clk) begin
    s18_zero <= tail_zero;
    s18_clamped <= force_q[17] | tail_over;
    s18_estimate <= tail_estimate;
    s18_ceiling <= tail_ceiling;
  end

  logic        limit_short;
  logic        limit_short_next;
  logic [10:0] limit_lowest;
  logic [10:0] limit_middle;
  logic [10:0] limit_highest;

  tess_segment_limit u_limit (
    .estimate   (s18_estimate),
    .ceiling    (s18_ceiling),
    .clamp      (clamp_q[18]),
    .short      (limit_short),
    .short_next (limit_short_next),
    .lowest     (limit_lowest),
    .middle     (limit_middle),
    .highest    (limit_highest)
  );

  always_ff @(posedge gated_clk) begin
    if (s18_clamped) begin
      out_count <= clamp_q[18];
    end else if (s18_zero) begin
      out_count <= 11'd1;
    end else begin
      out_count <= limit_short_next ? limit_highest : (limit_short ? limit_middle : limit_lowest);
    end
  end

endmodule
