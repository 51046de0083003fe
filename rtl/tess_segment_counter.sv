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

  // a root input M 2^k, k even and M in [2^15, 2^17), from a 16-bit mantissa m 2^e rounded up
  // without its carry; a carry makes the value 2^16 2^e, which is selected last
  function automatic logic [16:0] root_input(input logic [15:0] mantissa, input logic odd, input logic carry);
    if (carry) begin
      return odd ? 17'h08000 : 17'h10000;
    end
    return odd ? {mantissa, 1'b0} : {1'b0, mantissa};
  endfunction

  // stage 0: record, order of the conic points and configuration
  //
  // the order of the three conic points per axis is found ahead of the register, so that stage 1
  // only selects the two outer points and subtracts
  logic [191:0] s0_points;
  logic [15:0]  s0_w;
  logic         s0_cubic;
  logic         s0_tol_zero;
  logic [23:0]  s0_itol;
  logic [10:0]  s0_clamp;
  logic [5:0]   s0_below;
  logic [47:0]  s0_middle;

  logic [5:0]  record_below;
  logic [47:0] record_middle;

  // C - P1 for a conic's dp, where 2 C + carry is the sum of the outer points. Each choice of the
  // outer pair has its own difference, formed beside the compares and then selected
  for (genvar axis = 0; axis < 2; axis++) begin : g_order
    logic signed [23:0] point0;
    logic signed [23:0] point1;
    logic signed [23:0] point2;
    logic               below_01;
    logic               below_02;
    logic               below_12;
    logic signed [25:0] outer_01;
    logic signed [25:0] outer_02;
    logic signed [25:0] outer_12;
    logic signed [25:0] outer_less_middle;

    assign point0 = in_record[24*axis +: 24];
    assign point1 = in_record[48+24*axis +: 24];
    assign point2 = in_record[96+24*axis +: 24];
    assign below_01 = point0 < point1;
    assign below_02 = point0 < point2;
    assign below_12 = point1 < point2;
    assign record_below[3*axis +: 3] = {below_12, below_02, below_01};

    assign outer_12 = 26'(point2) - 26'(point1);
    assign outer_01 = 26'(point0) - 26'(point1);
    assign outer_02 = 26'(point0) + 26'(point2) - 26'({point1, 1'b0});

    always_comb begin
      if (below_01 ^ below_02) begin
        outer_less_middle = outer_12;
      end else if (below_01 ^ below_12) begin
        outer_less_middle = outer_01;
      end else begin
        outer_less_middle = outer_02;
      end
    end

    // C - P1 lies in [-2^23, 2^23), offset to unsigned
    assign record_middle[24*axis +: 24] = {~outer_less_middle[24], outer_less_middle[23:1]};
  end

  always_ff @(posedge gated_clk) begin
    s0_below <= record_below;
    s0_middle <= record_middle;
    s0_points <= in_record[191:0];
    s0_w <= in_record[REC_W_LSB +: 16];
    s0_cubic <= ~in_record[REC_KIND];
    s0_tol_zero <= cfg_tol_zero;
    s0_itol <= cfg_itol;
    s0_clamp <= cfg_clamp;
  end

  // configuration, kind and weight, carried along; bit group k is aligned with stage k + 1
  //
  // each hop stores the complement of the group before it, so that it is fed by the flip-flop's
  // inverted output with no inverter between. Even groups hold the complement and odd groups the value
  logic [14*11-1:0] clamp_line;
  logic [13:0]      force_line;
  logic [10:0]      conic_line;
  logic [8*24-1:0]  itol_line;
  logic [8*16-1:0]  weight_line;

  always_ff @(posedge gated_clk) begin
    clamp_line <= ~{clamp_line[13*11-1:0], s0_clamp};
    force_line <= ~{force_line[12:0], s0_tol_zero | (~s0_cubic & (s0_w == '0))};
    conic_line <= ~{conic_line[9:0], ~s0_cubic};
    itol_line <= ~{itol_line[7*24-1:0], s0_itol};
    weight_line <= ~{weight_line[7*16-1:0], s0_w};
  end

  // stage 1: lane values and the weight products
  //
  // a lane is {centre, carry} less two others. For a cubic the centre is the middle of three
  // points, the others are the outer two and the carry is 0, which gives the second difference
  // negated. For a conic the centre is the point and the others are the two points other than the
  // median (min and max), whose sum has the carry as its low bit, which gives twice the point's
  // offset from the box centre exactly
  logic [155:0] lane_value;
  logic [51:0]  ends_sum;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [23:0] point0;
    logic signed [23:0] point1;
    logic signed [23:0] point2;
    logic signed [23:0] point3;
    logic               below_01;
    logic               below_02;
    logic               below_12;
    logic signed [23:0] outer_a;
    logic signed [23:0] outer_b;
    logic               carry;

    assign point0 = s0_points[24*axis +: 24];
    assign point1 = s0_points[48+24*axis +: 24];
    assign point2 = s0_points[96+24*axis +: 24];
    assign point3 = s0_points[144+24*axis +: 24];
    assign below_01 = s0_below[3*axis];
    assign below_02 = s0_below[3*axis+1];
    assign below_12 = s0_below[3*axis+2];

    // the two points other than the median
    always_comb begin
      if (below_01 ^ below_02) begin
        outer_a = point1;
        outer_b = point2;
      end else if (below_01 ^ below_12) begin
        outer_a = point0;
        outer_b = point1;
      end else begin
        outer_a = point0;
        outer_b = point2;
      end
    end

    assign carry = outer_a[0] ^ outer_b[0];

    // P0 + P2 - 2 C
    assign ends_sum[26*axis +: 26] = 26'(point0) + 26'(point2) + 26'(carry) - 26'(outer_a) - 26'(outer_b);

    // each lane is one three-input sum, of operands selected by the kind
    logic signed [24:0] centre0;
    logic signed [24:0] centre1;
    logic signed [23:0] first0;
    logic signed [23:0] first1;
    logic signed [23:0] second0;
    logic signed [23:0] second1;

    assign centre0 = s0_cubic ? signed'({point1, 1'b0}) : signed'({point0, carry});
    assign centre1 = s0_cubic ? signed'({point2, 1'b0}) : signed'({point1, carry});
    assign first0 = s0_cubic ? point0 : outer_a;
    assign first1 = s0_cubic ? point1 : outer_a;
    assign second0 = s0_cubic ? point2 : outer_b;
    assign second1 = s0_cubic ? point3 : outer_b;

    assign lane_value[26*axis +: 26] = 26'(centre0) - 26'(first0) - 26'(second0);
    assign lane_value[52+26*axis +: 26] = 26'(centre1) - 26'(first1) - 26'(second1);
    assign lane_value[104+26*axis +: 26] = s0_cubic ? '0 : 26'(signed'({point2, carry})) - 26'(outer_a) - 26'(outer_b);
  end

  // w (C - P1) in thirds, with C - P1 offset to unsigned; 2^24 w is taken off with the sum
  logic [23:0] middle_x;
  logic [23:0] middle_y;

  assign middle_x = s0_middle[23:0];
  assign middle_y = s0_middle[47:24];

  logic [155:0] s1_lane_value_n;
  logic [51:0]  s1_ends_sum;
  logic [143:0] s1_weight_part_n;
  logic [15:0]  s1_w;

  always_ff @(posedge gated_clk) begin
    s1_lane_value_n <= ~lane_value;
    s1_ends_sum <= ends_sum;
    for (int i = 0; i < 3; i++) begin
      s1_weight_part_n[24*i +: 24] <= ~(24'(s0_w) * 24'(middle_x[8*i +: 8]));
      s1_weight_part_n[72+24*i +: 24] <= ~(24'(s0_w) * 24'(middle_y[8*i +: 8]));
    end
    s1_w <= s0_w;
  end

  // stage 2: lanes on one scale, dp
  //
  // the scale puts the longest lane at 14 bits. It comes from the OR of the lanes with negative
  // ones complemented, and a negative lane shifted down is rounded up as its complement shifted
  // plus one. A conic's lanes are doubled, which its exponent takes back
  logic [155:0]      lanes;
  logic [155:0]      lane_ones;
  logic [25:0]       lanes_or;
  logic [4:0]        lanes_length;
  logic signed [5:0] span_shift;
  logic [89:0]       span_part;
  logic [5:0]        span_round;

  always_comb begin
    lanes = ~s1_lane_value_n;
    lanes_or = '0;
    for (int i = 0; i < 6; i++) begin
      lane_ones[26*i +: 26] = lanes[26*i +: 26] ^ {26{lanes[26*i+25]}};
      lanes_or = lanes_or | lane_ones[26*i +: 26];
    end
    lanes_length = '0;
    for (int i = 0; i < 26; i++) begin
      if (lanes_or[i]) begin
        lanes_length = 5'(i + 1);
      end
    end
    span_shift = signed'({1'b0, lanes_length}) - 6'sd14;
    for (int i = 0; i < 6; i++) begin
      logic [25:0] ones;
      logic        negative;
      logic [25:0] dropped;
      ones = lane_ones[26*i +: 26];
      negative = lanes[26*i+25];
      dropped = lanes[26*i +: 26] & ~(26'h3ffffff << span_shift[3:0]);
      if (span_shift >= 0) begin
        span_part[15*i +: 15] = 15'(ones >> span_shift[3:0]);
        span_round[i] = negative | (|dropped);
      end else begin
        span_part[15*i +: 15] = (15'(ones[13:0]) + 15'(negative)) << 4'(-span_shift);
        span_round[i] = 1'b0;
      end
    end
  end

  // dp = (P0 + P2 - 2 C) 2^14 + 2 w (C - P1) per axis, in units of 2^-14
  logic [83:0] dp;

  for (genvar axis = 0; axis < 2; axis++) begin : g_dp
    logic [23:0] part_high;
    logic [23:0] part_middle;
    logic [23:0] part_low;
    logic [41:0] ends;
    logic [41:0] weighted;

    assign part_high = ~s1_weight_part_n[72*axis+48 +: 24];
    assign part_middle = ~s1_weight_part_n[72*axis+24 +: 24];
    assign part_low = ~s1_weight_part_n[72*axis +: 24];
    assign ends = 42'(signed'(s1_ends_sum[26*axis +: 26])) << 14;
    assign weighted = (42'(part_high) << 17) + (42'(part_middle) << 9) + (42'(part_low) << 1);
    assign dp[42*axis +: 42] = ends + weighted - (42'(s1_w) << 24);
  end

  logic [89:0]       s2_span_part;
  logic [5:0]        s2_span_round;
  logic signed [5:0] s2_span_shift;
  logic [83:0]       s2_dp;

  always_ff @(posedge gated_clk) begin
    s2_span_part <= span_part;
    s2_span_round <= span_round;
    s2_span_shift <= span_shift;
    s2_dp <= dp;
  end

  // stage 3: lane squares summed by vector, scale of dp
  //
  // a lane that rounds up adds its round bit here, as (p + 1)^2 = p^2 + 2p + 1 in the same sum
  logic [89:0] span_sum;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [14:0] part_x;
      logic [14:0] part_y;
      part_x = s2_span_part[30*i +: 15];
      part_y = s2_span_part[30*i+15 +: 15];
      span_sum[30*i +: 30] = 30'(part_x) * 30'(part_x) + 30'(part_y) * 30'(part_y)
                           + (s2_span_round[2*i] ? {14'b0, part_x, 1'b1} : 30'b0)
                           + (s2_span_round[2*i+1] ? {14'b0, part_y, 1'b1} : 30'b0);
    end
  end

  logic [41:0] dp_or;
  logic [5:0]  dp_length;

  assign dp_or = (s2_dp[41:0] ^ {42{s2_dp[41]}}) | (s2_dp[83:42] ^ {42{s2_dp[83]}});

  always_comb begin
    dp_length = '0;
    for (int i = 0; i < 42; i++) begin
      if (dp_or[i]) begin
        dp_length = 6'(i + 1);
      end
    end
  end

  logic [89:0]       s3_span_sum;
  logic signed [6:0] s3_span_exponent;
  logic [83:0]       s3_dp_n;
  logic signed [6:0] s3_dp_shift;

  always_ff @(posedge gated_clk) begin
    s3_span_sum <= span_sum;
    s3_span_exponent <= 7'(s2_span_shift <<< 1) - signed'({5'b0, conic_line[1], 1'b0});
    s3_dp_n <= ~s2_dp;
    s3_dp_shift <= signed'({1'b0, dp_length}) - 7'sd12;
  end

  // stage 4: largest vector and its root input, dp on its scale
  //
  // a root input is M 2^k with k even and M in [2^15, 2^17). The longest lane has 14 bits, so a
  // non-zero square lies in [2^26, 2^29]
  logic        over_10;
  logic        over_20;
  logic        over_21;
  logic [29:0] span_largest;

  // the three compares side by side, then one select
  assign over_10 = s3_span_sum[59:30] > s3_span_sum[29:0];
  assign over_20 = s3_span_sum[89:60] > s3_span_sum[29:0];
  assign over_21 = s3_span_sum[89:60] > s3_span_sum[59:30];

  always_comb begin
    if (over_20 & over_21) begin
      span_largest = s3_span_sum[89:60];
    end else if (over_10) begin
      span_largest = s3_span_sum[59:30];
    end else begin
      span_largest = s3_span_sum[29:0];
    end
  end

  logic              span_in_zero;
  logic [15:0]       span_in_mantissa;
  logic signed [7:0] span_in_shift;
  logic              span_in_carry;
  logic signed [9:0] span_in_exponent;

  tess_float_ceil #(
    .IN       (30),
    .OUT      (16),
    .SHORTEST (27)
  ) u_span_in (
    .value    (span_largest),
    .zero     (span_in_zero),
    .mantissa (span_in_mantissa),
    .shift    (span_in_shift),
    .carry    (span_in_carry)
  );

  assign span_in_exponent = 10'(s3_span_exponent) + 10'(span_in_shift);

  logic [25:0] dp_part;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      logic [41:0] value;
      logic [41:0] ones;
      logic [41:0] dropped;
      value = ~s3_dp_n[42*axis +: 42];
      ones = value ^ {42{value[41]}};
      if (s3_dp_shift >= 0) begin
        dropped = value & ~(42'h3ffffffffff << s3_dp_shift[4:0]);
        dp_part[13*axis +: 13] = 13'(ones >> s3_dp_shift[4:0]) + 13'(value[41] | (|dropped));
      end else begin
        dp_part[13*axis +: 13] = (13'(ones[11:0]) + 13'(value[41])) << 4'(-s3_dp_shift);
      end
    end
  end

  logic              s4_span_zero;
  logic [16:0]       s4_span_root_in;
  logic signed [8:0] s4_span_half;
  logic [25:0]       s4_dp_part;
  logic signed [6:0] s4_dp_shift_n;

  always_ff @(posedge gated_clk) begin
    s4_span_zero <= span_in_zero;
    s4_span_root_in <= root_input(span_in_mantissa, span_in_exponent[0], span_in_carry);
    s4_span_half <= 9'(span_in_exponent >>> 1) + 9'(span_in_exponent[0] & span_in_carry);
    s4_dp_part <= dp_part;
    s4_dp_shift_n <= ~s3_dp_shift;
  end

  // stage 5: dp squared
  logic signed [6:0] dp_shift;

  assign dp_shift = ~s4_dp_shift_n;

  logic [25:0]       s5_dp_square;
  logic signed [7:0] s5_dp_exponent;

  always_ff @(posedge gated_clk) begin
    s5_dp_square <= 26'(s4_dp_part[12:0]) * 26'(s4_dp_part[12:0]) + 26'(s4_dp_part[25:13]) * 26'(s4_dp_part[25:13]);
    s5_dp_exponent <= 8'(dp_shift <<< 1) - 8'sd28;
  end

  // stage 6: dp root input, a non-zero square of 12-bit parts lying in [2^22, 2^25]
  logic              dp_in_zero;
  logic [15:0]       dp_in_mantissa;
  logic signed [7:0] dp_in_shift;
  logic              dp_in_carry;
  logic signed [9:0] dp_in_exponent;

  tess_float_ceil #(
    .IN       (26),
    .OUT      (16),
    .SHORTEST (23)
  ) u_dp_in (
    .value    (s5_dp_square),
    .zero     (dp_in_zero),
    .mantissa (dp_in_mantissa),
    .shift    (dp_in_shift),
    .carry    (dp_in_carry)
  );

  assign dp_in_exponent = 10'(s5_dp_exponent) + 10'(dp_in_shift);

  // the dp root looks up its segment here, a stage ahead of its product
  logic [16:0] dp_root_in;
  logic [16:0] dp_base;
  logic [11:0] dp_slope;

  assign dp_root_in = root_input(dp_in_mantissa, dp_in_exponent[0], dp_in_carry);

  tess_segment_root_table u_dp_table (
    .index ({dp_root_in[16], dp_root_in[16] ? dp_root_in[15:11] : dp_root_in[14:10]}),
    .base  (dp_base),
    .slope (dp_slope)
  );

  logic              s6_dp_zero;
  logic [16:0]       s6_dp_base;
  logic [11:0]       s6_dp_slope;
  logic [10:0]       s6_dp_offset;
  logic signed [8:0] s6_dp_half;

  always_ff @(posedge gated_clk) begin
    s6_dp_zero <= dp_in_zero | conic_line[4];
    s6_dp_base <= dp_base;
    s6_dp_slope <= dp_slope;
    s6_dp_offset <= dp_root_in[16] ? dp_root_in[10:0] : {1'b0, dp_root_in[9:0]};
    s6_dp_half <= 9'(dp_in_exponent >>> 1) + 9'(dp_in_exponent[0] & dp_in_carry);
  end

  // stage 7: dp slope times offset
  logic [16:0]       s7_dp_base_n;
  logic [22:0]       s7_dp_rise;
  logic signed [8:0] s7_dp_half_n;
  logic              s7_dp_zero_n;

  always_ff @(posedge gated_clk) begin
    s7_dp_base_n <= ~s6_dp_base;
    s7_dp_rise <= 23'(s6_dp_slope) * 23'(s6_dp_offset);
    s7_dp_half_n <= ~s6_dp_half;
    s7_dp_zero_n <= ~s6_dp_zero;
  end

  // stage 8: dp root, the rise rounded up
  logic [16:0]       dp_root;
  logic signed [8:0] dp_root_half;
  logic              dp_root_zero;

  always_ff @(posedge gated_clk) begin
    dp_root <= ~s7_dp_base_n + 17'(s7_dp_rise[22:12]) + 17'(|s7_dp_rise[11:0]);
    dp_root_half <= ~s7_dp_half_n;
    dp_root_zero <= ~s7_dp_zero_n;
  end

  // root of the span in stages 5 and 6
  logic [16:0]       span_root;
  logic signed [8:0] span_root_half;
  logic              span_root_zero;

  tess_segment_root u_span_root (
    .clk       (gated_clk),
    .root_in   (s4_span_root_in),
    .half_in   (s4_span_half),
    .zero_in   (s4_span_zero),
    .root      (span_root),
    .half      (span_root_half),
    .zero      (span_root_zero)
  );

  // stage 7: span times itol, less one for a conic
  //
  // the product is below 2^26 and at least 2^30 units, so its exponent is negative and the one
  // lies at bit -exponent; from bit 34 up the one is above the product
  logic signed [9:0] span_exponent;
  logic [9:0]        one_position;
  logic              one_past;
  logic [34:0]       one_bit;

  assign span_exponent = 10'(span_root_half) - 10'sd8 + 10'(signed'(itol_line[5*24+16 +: 8]));
  assign one_position = 10'(-span_exponent);
  assign one_past = one_position > 10'd33;
  assign one_bit = (conic_line[5] & ~one_past) ? 35'd1 << one_position[5:0] : 35'd0;

  span_exponent_negative : assert property (@(posedge gated_clk) valid[6] && conic_line[5] && !force_line[5] && !span_root_zero
                                            |-> span_exponent < 0);

  logic [34:0]       s7_difference;
  logic signed [9:0] s7_difference_exponent;
  logic              s7_difference_zero;

  always_ff @(posedge gated_clk) begin
    s7_difference <= 35'(span_root) * 35'(itol_line[5*24 +: 16]) - one_bit;
    s7_difference_exponent <= span_exponent;
    s7_difference_zero <= span_root_zero | (conic_line[5] & one_past);
  end

  // stage 8: c to 12 bits, the weight distance |w - 2^14|
  logic              c_zero;
  logic [11:0]       c_mantissa;
  logic signed [7:0] c_shift;
  logic              c_carry;

  tess_float_ceil #(
    .IN  (34),
    .OUT (12)
  ) u_c (
    .value    (s7_difference[33:0]),
    .zero     (c_zero),
    .mantissa (c_mantissa),
    .shift    (c_shift),
    .carry    (c_carry)
  );

  // the weight term is |2^15 - 2w| 2^-14 for a conic, with its leading one put at bit 15, and 3/4
  // for a cubic
  logic [15:0] weight_now;
  logic [15:0] weight_distance;
  logic [3:0]  distance_lead;

  assign weight_now = ~weight_line[6*16 +: 16];
  assign weight_distance = (weight_now[15:14] != 2'b00) ? weight_now - 16'd16384 : 16'd16384 - weight_now;

  always_comb begin
    distance_lead = '0;
    for (int i = 0; i < 16; i++) begin
      if (weight_distance[i]) begin
        distance_lead = 4'(i);
      end
    end
  end

  logic [11:0]       s8_c_mantissa;
  logic signed [9:0] s8_c_exponent;
  logic              s8_c_zero;
  logic [15:0]       s8_weight_term;
  logic signed [9:0] s8_weight_exponent;

  always_ff @(posedge gated_clk) begin
    s8_c_mantissa <= c_mantissa;
    s8_c_exponent <= s7_difference_exponent + 10'(c_shift) + 10'(c_carry);
    s8_c_zero <= s7_difference_zero | c_zero | s7_difference[34];
    if (~conic_line[6]) begin
      s8_weight_term <= weight_distance << (4'd15 - distance_lead);
      s8_weight_exponent <= -10'sd28 + 10'(distance_lead);
    end else begin
      s8_weight_term <= 16'hc000;
      s8_weight_exponent <= -10'sd16;
    end
  end

  // stage 9: b = c times the weight term, dp root times itol, weight normalized
  logic [3:0] weight_lead;

  always_comb begin
    weight_lead = '0;
    for (int i = 0; i < 14; i++) begin
      if (weight_line[7*16+i]) begin
        weight_lead = 4'(i);
      end
    end
  end

  logic [27:0]       s9_b_product;
  logic signed [9:0] s9_b_exponent;
  logic              s9_b_zero;
  logic [32:0]       s9_a_product;
  logic signed [9:0] s9_a_exponent;
  logic              s9_a_zero;
  logic [13:0]       s9_weight_normal;
  logic [3:0]        s9_weight_lead;
  logic              s9_weight_low;
  logic              s9_a_leads;
  logic [9:0]        s9_distance_ab;
  logic [9:0]        s9_distance_ba;

  // exponents of the two terms and which one leads, ahead of the add
  logic signed [9:0] a_exponent;
  logic signed [9:0] b_exponent;
  logic              b_zero;

  assign a_exponent = 10'(dp_root_half) - 10'sd8 + 10'(signed'(itol_line[7*24+16 +: 8]));
  assign b_exponent = s8_c_exponent + s8_weight_exponent;
  assign b_zero = s8_c_zero | (s8_weight_term == '0);

  always_ff @(posedge gated_clk) begin
    s9_b_product <= 28'(s8_c_mantissa) * 28'(s8_weight_term);
    s9_b_exponent <= b_exponent;
    s9_b_zero <= b_zero;
    s9_a_product <= 33'(dp_root) * 33'(itol_line[7*24 +: 16]);
    s9_a_exponent <= a_exponent;
    s9_a_zero <= dp_root_zero;
    s9_a_leads <= b_zero | (~dp_root_zero & (a_exponent >= b_exponent - 10'sd5));
    s9_distance_ab <= 10'(a_exponent - (b_exponent - 10'sd5));
    s9_distance_ba <= 10'((b_exponent - 10'sd5) - a_exponent);
    s9_weight_normal <= weight_line[7*16 +: 14] << (4'd13 - weight_lead);
    s9_weight_lead <= weight_lead;
    s9_weight_low <= conic_line[7] & (weight_line[7*16+14 +: 2] == 2'b00);
  end

  // stage 10: a + b, the smaller term shifted down and rounded up by the OR of what it loses;
  // weight reciprocal lookup
  //
  // a is a product of a 17-bit root and a 16-bit mantissa, and b of a 12-bit c and the 16-bit
  // weight term, taken 5 bits up. Both have their leading one at bit 30 to 32, so the sum keeps
  // more than 14 bits of the larger term, the rounded sum is exact, and its leading one is at bit
  // 30 to 33
  logic [32:0]       b_wide;
  logic signed [9:0] b_wide_exponent;
  logic              a_leads;
  logic [32:0]       sum_large;
  logic [32:0]       sum_small;
  logic signed [9:0] sum_exponent;
  logic [9:0]        sum_distance;
  logic [32:0]       small_shifted;
  logic              small_sticky;

  assign b_wide = {s9_b_product, 5'b0};
  assign b_wide_exponent = s9_b_exponent - 10'sd5;
  assign a_leads = s9_a_leads;
  assign sum_large = a_leads ? (s9_a_zero ? '0 : s9_a_product) : b_wide;
  assign sum_small = (s9_a_zero | s9_b_zero) ? '0 : (a_leads ? b_wide : s9_a_product);
  assign sum_exponent = a_leads ? s9_a_exponent : b_wide_exponent;
  assign sum_distance = a_leads ? s9_distance_ab : s9_distance_ba;

  always_comb begin
    if (sum_distance >= 10'd33) begin
      small_shifted = '0;
      small_sticky = |sum_small;
    end else begin
      small_shifted = sum_small >> sum_distance[5:0];
      small_sticky = |(sum_small & ~(33'h1ffffffff << sum_distance[5:0]));
    end
  end

  logic [16:0] reciprocal_base;
  logic [10:0] reciprocal_slope;

  tess_segment_reciprocal_table u_reciprocal_table (
    .index (s9_weight_normal[12:8]),
    .base  (reciprocal_base),
    .slope (reciprocal_slope)
  );

  logic [33:0]       s10_sum;
  logic signed [9:0] s10_sum_exponent;
  logic [16:0]       s10_reciprocal_base;
  logic [10:0]       s10_reciprocal_slope;
  logic [7:0]        s10_reciprocal_offset;
  logic [3:0]        s10_weight_lead;
  logic              s10_weight_low;

  always_ff @(posedge gated_clk) begin
    s10_sum <= 34'(sum_large) + 34'(small_shifted) + 34'(small_sticky);
    s10_sum_exponent <= sum_exponent;
    s10_reciprocal_base <= reciprocal_base;
    s10_reciprocal_slope <= reciprocal_slope;
    s10_reciprocal_offset <= s9_weight_normal[7:0];
    s10_weight_lead <= s9_weight_lead;
    s10_weight_low <= s9_weight_low;
  end

  // stage 11: sum to 14 bits; the reciprocal 2^29 / X from the chord above it, or 1/4 for a
  // weight of 1 or more, or 1 for a cubic
  logic              sum_zero;
  logic [13:0]       sum_mantissa;
  logic signed [7:0] sum_shift;
  logic              sum_carry;

  tess_float_ceil #(
    .IN       (34),
    .OUT      (14),
    .SHORTEST (31)
  ) u_sum (
    .value    (s10_sum),
    .zero     (sum_zero),
    .mantissa (sum_mantissa),
    .shift    (sum_shift),
    .carry    (sum_carry)
  );

  logic [13:0]       s11_sum_mantissa;
  logic signed [9:0] s11_sum_exponent;
  logic              s11_sum_zero;
  logic [15:0]       s11_reciprocal;
  logic signed [5:0] s11_reciprocal_exponent;

  // V = 2^16 is kept as 2^15 one exponent up, so that V has 16 bits
  logic [18:0]       reciprocal_fall;
  logic [16:0]       reciprocal_line;
  logic signed [5:0] reciprocal_exponent;

  assign reciprocal_fall = 19'(s10_reciprocal_slope) * 19'(s10_reciprocal_offset);
  assign reciprocal_line = s10_reciprocal_base - 17'(reciprocal_fall[18:8]);

  always_comb begin
    if (s10_weight_low) begin
      reciprocal_exponent = -6'sd4 - 6'(s10_weight_lead);
    end else begin
      reciprocal_exponent = conic_line[9] ? -6'sd18 : -6'sd16;
    end
  end

  always_ff @(posedge gated_clk) begin
    s11_sum_mantissa <= sum_mantissa;
    s11_sum_exponent <= s10_sum_exponent + 10'(sum_shift) + 10'(sum_carry);
    s11_sum_zero <= sum_zero;
    if (s10_weight_low & ~reciprocal_line[16]) begin
      s11_reciprocal <= reciprocal_line[15:0];
      s11_reciprocal_exponent <= reciprocal_exponent;
    end else begin
      s11_reciprocal <= 16'h8000;
      s11_reciprocal_exponent <= reciprocal_exponent + 6'sd1;
    end
  end

  // stage 12: z = sum times the reciprocal
  logic [29:0]       s12_z_product;
  logic signed [9:0] s12_z_exponent;
  logic              s12_z_zero;

  always_ff @(posedge gated_clk) begin
    s12_z_product <= 30'(s11_sum_mantissa) * 30'(s11_reciprocal);
    s12_z_exponent <= s11_sum_exponent + 10'(s11_reciprocal_exponent);
    s12_z_zero <= s11_sum_zero;
  end

  // stage 13: z to 14 bits and the segment of its root, z taken as a 16-bit mantissa 2^(e - 2).
  // The sum has 14 bits and the reciprocal 16, so a non-zero product has 28 to 30 bits
  logic              z_zero;
  logic [13:0]       z_mantissa;
  logic signed [7:0] z_shift;
  logic              z_carry;
  logic signed [9:0] z_exponent;
  logic [16:0]       z_root_in;

  tess_float_ceil #(
    .IN       (30),
    .OUT      (14),
    .SHORTEST (28)
  ) u_z (
    .value    (s12_z_product),
    .zero     (z_zero),
    .mantissa (z_mantissa),
    .shift    (z_shift),
    .carry    (z_carry)
  );

  assign z_exponent = s12_z_exponent + 10'(z_shift) - 10'sd2;
  assign z_root_in = root_input({z_mantissa, 2'b0}, z_exponent[0], z_carry);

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
    s13_y_half <= 9'(z_exponent >>> 1) + 9'(z_exponent[0] & z_carry);
    s13_y_zero <= s12_z_zero | z_zero;
  end

  // stage 14: slope times offset
  logic [16:0]       s14_y_base_n;
  logic [22:0]       s14_y_rise;
  logic signed [8:0] s14_y_half_n;
  logic              s14_y_zero_n;

  always_ff @(posedge gated_clk) begin
    s14_y_base_n <= ~s13_y_base;
    s14_y_rise <= 23'(s13_y_slope) * 23'(s13_y_offset);
    s14_y_half_n <= ~s13_y_half;
    s14_y_zero_n <= ~s13_y_zero;
  end

  // stage 15: y = T 2^(half - 8) rounded up to the count, then the clamp
  logic [16:0] y_root;
  logic signed [8:0] y_half;
  logic [8:0]  y_drop;
  logic [16:0] y_whole;
  logic        y_sticky;
  logic [16:0] y_ceiling;
  logic        y_large;
  logic [10:0] clamp_now;

  assign y_root = ~s14_y_base_n + 17'(s14_y_rise[22:12]) + 17'(|s14_y_rise[11:0]);
  assign y_half = ~s14_y_half_n;
  assign y_drop = 9'(9'sd8 - y_half);
  assign y_large = y_half >= 9'sd8;
  assign clamp_now = clamp_line[13*11 +: 11];

  // from a drop of 18 up y is below 1
  always_comb begin
    if (y_drop >= 9'd18) begin
      y_whole = '0;
      y_sticky = 1'b1;
    end else begin
      y_whole = y_root >> y_drop[4:0];
      y_sticky = |(y_root & ~(17'h1ffff << y_drop[4:0]));
    end
    y_ceiling = y_whole + 17'(y_sticky);
  end

  logic [10:0] out_count_n;

  always_ff @(posedge gated_clk) begin
    if (force_line[13]) begin
      out_count_n <= ~clamp_now;
    end else if (~s14_y_zero_n) begin
      out_count_n <= ~11'd1;
    end else if (y_large | (y_ceiling > 17'(clamp_now))) begin
      out_count_n <= ~clamp_now;
    end else begin
      out_count_n <= ~11'(y_ceiling);
    end
  end

  assign out_count = ~out_count_n;

endmodule
