module tess_lane #(
  parameter int RECORDS = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      gate_force,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [10:0]               in_k,
  input  logic [1:0]                in_select,
  input  logic [RECORDS-1:0][319:0] in_records,
  output logic                      out_valid,
  output logic [63:0]               out_vertex
);

  import tess_pkg::*;

  localparam int LATENCY = 17;
  localparam int DIVIDER_STAGES = 8;
  localparam int DIVIDER_FIRST = 8;

  // clock gate
  logic                clk_gated;
  logic [LATENCY-1:0]  valid;

  tess_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid[LATENCY-1];

  // gate checks
  // the gate is shut while the unit is idle with gating on, and open while forced. The gated clock
  // is sampled on the falling edge of clk, where one that rose on the edge before is still high
  gate_stopped : assert property (@(negedge clk) !scan_en && !gate_force && !in_valid && valid == '0 |=> !clk_gated);
  gate_running : assert property (@(negedge clk) gate_force |=> clk_gated);

  // stage 0: selected record and the booth digits of k
  logic [ENTRY_BITS-1:0] selected;
  logic                  last;
  logic [5:0][2:0]       k_digits_next;
  logic [ENTRY_BITS-1:0] record;
  logic [5:0][2:0]       k_digits;
  logic                  endpoint;

  assign selected = in_records[in_select];
  assign last = in_k == selected[ENT_COUNT_LSB +: COUNT_BITS];

  // k = n runs as k = 0 with the end point as base, which gives the end point exactly
  tess_lane_recoder #(
    .BITS (12)
  ) u_k_recoder (
    .multiplier ({1'b0, last ? 11'd0 : in_k}),
    .digits     (k_digits_next)
  );

  always_ff @(posedge clk_gated) begin
    record <= selected;
    endpoint <= last;
    k_digits <= k_digits_next;
  end

  // stage 1: t and the coefficients of the first product
  logic                 conic;
  logic [39:0]          scaled_partial [2];
  logic [31:0]          fraction;
  logic [8:0][2:0]      weight_digits_next;
  logic [1:0][26:0]     first_multiplicand;
  logic [1:0][32:0]     first_addend;
  logic [1:0][32:0]     constant_term;
  logic [1:0][23:0]     base_point;
  logic [16:0]          weight;

  logic [31:0]          t [1:2];
  logic [16:0][2:0]     t_digits [2:5];
  logic [1:0][23:0]     base [1:5];
  logic [1:0][26:0]     multiplicand1;
  logic [1:0][32:0]     addend1;
  logic [1:0][32:0]     c4 [1:3];
  logic [8:0][2:0]      weight_digits [1:3];
  logic [15:0]          tag [1:LATENCY-2];

  assign conic = record[ENT_KIND];

  // k r fits 40 bits for every k below n
  tess_lane_product #(
    .MULTIPLICAND_BITS (41),
    .DIGITS            (6),
    .WIDTH             (40),
    .LEFT              (2)
  ) u_t_product (
    .multiplicand ({1'b0, record[ENT_RECIP_LSB +: ENT_RECIP_BITS]}),
    .digits       (k_digits),
    .addend       ('0),
    .partial      (scaled_partial)
  );

  assign fraction = 32'((scaled_partial[0] + scaled_partial[1]) >> 8);

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      logic signed [23:0] start;
      logic signed [23:0] finish;
      logic signed [40:0] h;
      logic signed [42:0] quadratic;
      logic signed [42:0] linear;
      logic signed [26:0] cubic;
      logic signed [25:0] square;
      logic signed [24:0] slope;

      start = record[ENT_P0_LSB + 24 * axis +: 24];
      finish = record[ENT_PE_LSB + 24 * axis +: 24];
      h = record[ENT_H_X_LSB + 41 * axis +: 41];
      cubic = record[ENT_A_X_LSB + 27 * axis +: 27];
      square = record[ENT_B_X_LSB + 26 * axis +: 26];
      slope = record[ENT_C_X_LSB + 25 * axis +: 25];

      quadratic = ((43'(finish) - 43'(start)) <<< 14) - (43'(h) <<< 1) + 43'sd512;
      linear = (43'(h) <<< 1) + 43'sd512;

      // a conic enters the first product with a zero multiplicand, so h1 is its constant A
      if (conic) begin
        first_multiplicand[axis] = '0;
        first_addend[axis] = 33'(quadratic >>> 10);
        constant_term[axis] = 33'(linear >>> 10);
      end else begin
        first_multiplicand[axis] = cubic;
        first_addend[axis] = (33'(square) + (33'(square) <<< 1)) <<< 4;
        constant_term[axis] = (33'(slope) + (33'(slope) <<< 1)) <<< 4;
      end

      base_point[axis] = endpoint ? finish : start;
    end

    // a zero weight term gives D = 2^30, the cubic denominator
    weight = conic ? record[ENT_WM1_LSB +: 17] : '0;
  end

  tess_lane_recoder #(
    .BITS (17)
  ) u_weight_recoder (
    .multiplier (weight),
    .digits     (weight_digits_next)
  );

  always_ff @(posedge clk_gated) begin
    t[1] <= fraction;
    base[1] <= base_point;
    multiplicand1 <= first_multiplicand;
    addend1 <= first_addend;
    c4[1] <= constant_term;
    weight_digits[1] <= weight_digits_next;
    tag[1] <= record[ENT_TAG_LSB +: 16];
  end

  // values carried down the pipeline
  always_ff @(posedge clk_gated) begin
    t[2] <= t[1];
    for (int stage = 3; stage <= 5; stage++) begin
      t_digits[stage] <= t_digits[stage-1];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      base[stage] <= base[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      c4[stage] <= c4[stage-1];
      weight_digits[stage] <= weight_digits[stage-1];
    end
    for (int stage = 2; stage <= LATENCY - 2; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  // stage 2: a t + 3 b' 2^4 + 2^27 and t^2, left in carry-save rows
  logic [16:0][2:0] t_digits_next;
  logic [60:0] h1_partial_next [2][3];
  logic [63:0] u_partial_next [2];
  logic [60:0] h1_partial [2][3];
  logic [63:0] u_partial [2];

  tess_lane_recoder #(
    .BITS (33)
  ) u_t_recoder (
    .multiplier ({1'b0, t[1]}),
    .digits     (t_digits_next)
  );

  for (genvar axis = 0; axis < 2; axis++) begin : g_h1_product
    tess_lane_product #(
      .MULTIPLICAND_BITS (27),
      .DIGITS            (17),
      .WIDTH             (61)
    ) u_product (
      .multiplicand (multiplicand1[axis]),
      .digits       (t_digits_next),
      .addend       ({addend1[axis], 28'h8000000}),
      .partial      (h1_partial_next[axis])
    );
  end

  tess_lane_square u_square (
    .value   (t[1]),
    .partial (u_partial_next)
  );

  always_ff @(posedge clk_gated) begin
    h1_partial <= h1_partial_next;
    t_digits[2] <= t_digits_next;
    u_partial <= u_partial_next;
  end

  // stage 3: h1 and u = floor((t 2^32 - t^2) / 2^32)
  logic [1:0][32:0] h1;
  logic [31:0]      u;

  always_ff @(posedge clk_gated) begin
    for (int axis = 0; axis < 2; axis++) begin
      h1[axis] <= 33'((h1_partial[axis][0] + h1_partial[axis][1] + h1_partial[axis][2]) >> 28);
    end
    u <= 32'(({t[2], 32'h0} + ~u_partial[0] + ~u_partial[1] + 64'd2) >> 32);
  end

  // stage 4: h1 t + c4 2^32 + 2^31, and wm1 u + 2^45 + 2^14 for D = 2^30 + round(2 wm1 u, 16)
  logic [65:0] h2_partial_next [2][3];
  logic [46:0] denominator_partial_next [2];
  logic [65:0] h2_partial [2][3];
  logic [46:0] denominator_partial [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_h2_product
    tess_lane_product #(
      .MULTIPLICAND_BITS (33),
      .DIGITS            (17),
      .WIDTH             (66)
    ) u_product (
      .multiplicand (h1[axis]),
      .digits       (t_digits[3]),
      .addend       ({34'(signed'(c4[3][axis])), 32'h80000000}),
      .partial      (h2_partial_next[axis])
    );
  end

  tess_lane_product #(
    .MULTIPLICAND_BITS (33),
    .DIGITS            (9),
    .WIDTH             (47),
    .LEFT              (2)
  ) u_denominator_product (
    .multiplicand ({1'b0, u}),
    .digits       (weight_digits[3]),
    .addend       (47'h200000004000),
    .partial      (denominator_partial_next)
  );

  always_ff @(posedge clk_gated) begin
    h2_partial <= h2_partial_next;
    denominator_partial <= denominator_partial_next;
  end

  // stage 5: h2 and the denominator
  logic [1:0][33:0] h2;
  logic [31:0]      denominator;

  always_ff @(posedge clk_gated) begin
    for (int axis = 0; axis < 2; axis++) begin
      h2[axis] <= 34'((h2_partial[axis][0] + h2_partial[axis][1] + h2_partial[axis][2]) >> 32);
    end
    denominator <= 32'((denominator_partial[0] + denominator_partial[1]) >> 15);
  end

  // stage 6: h2 t + P 2^36 + 2^31, and the divisor 2 D normalized to [2^32, 2^33)
  logic [65:0] numerator_partial_next [2][3];
  logic [65:0] numerator_partial [2][3];
  logic [1:0]  shift_next;
  logic [1:0]  shift;
  logic [32:0] divisor [6:DIVIDER_FIRST+DIVIDER_STAGES-2];
  logic [33:0] offset_positive;
  logic [33:0] offset_negative;

  for (genvar axis = 0; axis < 2; axis++) begin : g_numerator_product
    tess_lane_product #(
      .MULTIPLICAND_BITS (34),
      .DIGITS            (17),
      .WIDTH             (66)
    ) u_product (
      .multiplicand (h2[axis]),
      .digits       (t_digits[5]),
      .addend       ({30'(signed'(base[5][axis])), 4'h0, 32'h80000000}),
      .partial      (numerator_partial_next[axis])
    );
  end

  always_comb begin
    shift_next = 2'd0;
    if (!denominator[31]) begin
      shift_next = denominator[30] ? 2'd1 : 2'd2;
    end
  end

  always_ff @(posedge clk_gated) begin
    numerator_partial <= numerator_partial_next;
    shift <= shift_next;
    divisor[6] <= {denominator, 1'b0} << shift_next;
    offset_positive <= 34'(denominator) << shift_next;
    offset_negative <= 34'(denominator - 32'd1) << shift_next;
  end

  // stage 7: numerator N, scaled by 2^(4 + shift) for the divider. For N < 0 the dividend is N 2^27 + D - 1, whose floor quotient by 2 D is
  // the negated magnitude, so the divider needs no absolute value and no final negation.
  logic [1:0][65:0] numerator_total;
  logic [1:0][40:0] numerator;
  logic [1:0][33:0] offset;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      numerator_total[axis] = numerator_partial[axis][0] + numerator_partial[axis][1] + numerator_partial[axis][2];
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int axis = 0; axis < 2; axis++) begin
      numerator[axis] <= 41'(signed'(numerator_total[axis][65:32])) <<< (3'd4 + 3'(shift));
      offset[axis] <= numerator_total[axis][65] ? offset_negative : offset_positive;
    end
    divisor[7] <= divisor[6];
  end

  // stages 8 to 15: quotient digits 22 to 0
  logic [35:0]      residual_sum [2][DIVIDER_STAGES];
  logic [35:0]      residual_carry [2][DIVIDER_STAGES];
  logic [22:0]      plus [2][DIVIDER_STAGES];
  logic [22:0]      minus [2][DIVIDER_STAGES];
  logic [22:0]      dividend_low [2][DIVIDER_STAGES];
  logic [1:0]       saturate_high;
  logic [1:0]       saturate_low;
  logic [1:0]       high [DIVIDER_STAGES];
  logic [1:0]       low [DIVIDER_STAGES];
  logic [3:0]       estimate [2][DIVIDER_STAGES];
  logic [35:0]      initial_sum [2];
  logic [35:0]      initial_carry [2];

  // residual before digit 22 is floor(dividend 2^shift / 2^23); outside (-divisor, divisor) it saturates
  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      logic signed [40:0] scaled_numerator;
      logic signed [40:0] top;
      logic signed [40:0] limit;
      scaled_numerator = numerator[axis];
      top = scaled_numerator + 41'(offset[axis][33:23]);
      limit = 41'(divisor[7]);
      initial_sum[axis] = 36'(scaled_numerator);
      initial_carry[axis] = 36'(offset[axis][33:23]);
      saturate_high[axis] = top >= limit;
      saturate_low[axis] = top < -limit;
    end
  end

  for (genvar stage = 0; stage < DIVIDER_STAGES; stage++) begin : g_divider
    localparam int STEPS = (stage == DIVIDER_STAGES - 1) ? 2 : 3;
    localparam int TOP = 22 - 3 * stage;

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic [35:0]      sum_in;
      logic [35:0]      carry_in;
      logic [22:0]      plus_in;
      logic [22:0]      minus_in;
      logic [22:0]      dividend_in;
      logic [35:0]      sum_next;
      logic [35:0]      carry_next;
      logic [3:0]       estimate_in;
      logic [3:0]       estimate_next;
      logic [STEPS-1:0] plus_next;
      logic [STEPS-1:0] minus_next;

      if (stage == 0) begin : g_first
        assign sum_in = initial_sum[axis];
        assign carry_in = initial_carry[axis];
        // the initial carry row is below 2^11, so the first estimate is the top of the sum row
        assign estimate_in = initial_sum[axis][34:31];
        assign plus_in = '0;
        assign minus_in = '0;
        assign dividend_in = offset[axis][22:0];
      end else begin : g_next
        assign sum_in = residual_sum[axis][stage-1];
        assign carry_in = residual_carry[axis][stage-1];
        assign estimate_in = estimate[axis][stage-1];
        assign plus_in = plus[axis][stage-1];
        assign minus_in = minus[axis][stage-1];
        assign dividend_in = dividend_low[axis][stage-1];
      end

      tess_lane_divider_stage #(
        .STEPS (STEPS)
      ) u_stage (
        .in_sum        (sum_in),
        .in_carry      (carry_in),
        .divisor       (divisor[DIVIDER_FIRST+stage-1]),
        .dividend_bits (dividend_in[TOP -: STEPS]),
        .in_estimate   (estimate_in),
        .out_sum       (sum_next),
        .out_carry     (carry_next),
        .out_estimate  (estimate_next),
        .plus          (plus_next),
        .minus         (minus_next)
      );

      always_ff @(posedge clk_gated) begin
        residual_sum[axis][stage] <= sum_next;
        residual_carry[axis][stage] <= carry_next;
        estimate[axis][stage] <= estimate_next;
        plus[axis][stage] <= plus_in;
        plus[axis][stage][TOP -: STEPS] <= plus_next;
        minus[axis][stage] <= minus_in;
        minus[axis][stage][TOP -: STEPS] <= minus_next;
        dividend_low[axis][stage] <= dividend_in;
      end
    end

    always_ff @(posedge clk_gated) begin
      if (stage == 0) begin
        high[stage] <= saturate_high;
        low[stage] <= saturate_low;
      end else begin
        high[stage] <= high[stage-1];
        low[stage] <= low[stage-1];
      end
    end

    if (stage < DIVIDER_STAGES - 1) begin : g_divisor
      always_ff @(posedge clk_gated) begin
        divisor[DIVIDER_FIRST+stage] <= divisor[DIVIDER_FIRST+stage-1];
      end
    end
  end

  // stage 16: remainder sign correction, saturation and the vertex
  localparam int LAST = DIVIDER_STAGES - 1;

  logic [1:0][35:0] remainder;
  logic [1:0][23:0] point;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      remainder[axis] = residual_sum[axis][LAST] + residual_carry[axis][LAST];
      point[axis] = 24'(plus[axis][LAST]) - 24'(minus[axis][LAST]) - 24'(remainder[axis][35]);
      if (high[LAST][axis]) begin
        point[axis] = 24'h7fffff;
      end
      if (low[LAST][axis]) begin
        point[axis] = 24'h800000;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    out_vertex <= {tag[LATENCY-2], point};
  end

endmodule
