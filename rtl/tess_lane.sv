module tess_lane #(
  parameter int LANES = 1,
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

  localparam int LATENCY = 15;
  localparam int WIDTH = 62;
  localparam int DENOMINATOR_BITS = 35;
  localparam int DIVISOR_BITS = DENOMINATOR_BITS + 1;
  localparam int RESIDUAL_BITS = DIVISOR_BITS + 3;
  localparam int DIGITS = 25;
  localparam int DIVIDER_STAGES = 8;
  localparam int OFFSET_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // widths of the constant third differences
  localparam int CUBE_BITS = 28 + $clog2(6 * LANES * LANES * LANES + 1) + 1;
  localparam int SQUARE_BITS = 17 + $clog2(2 * LANES * LANES + 1) + 1;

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

  // stage 0: selected record, coefficients of 2 N(k) and D(k) by kind, and n^2
  logic [ENTRY_BITS-1:0] selected;
  logic                  selected_conic;
  logic [10:0]           selected_count;

  assign selected = in_records[in_select];
  assign selected_conic = selected[ENT_KIND];
  assign selected_count = selected[ENT_COUNT_LSB +: COUNT_BITS];

  function automatic logic signed [52:0] times_six(input logic signed [52:0] value);
    return (value <<< 2) + (value <<< 1);
  endfunction

  logic signed [52:0]    linear_x;
  logic signed [52:0]    linear_y;
  logic signed [43:0]    square_x;
  logic signed [43:0]    square_y;
  logic signed [27:0]    cube_x;
  logic signed [27:0]    cube_y;
  logic signed [26:0]    weight_linear;
  logic signed [16:0]    weight_square;
  logic [10:0]           count;
  logic [20:0]           count_square;
  logic                  conic;
  logic                  start;
  logic [OFFSET_BITS-1:0] offset;
  logic [47:0]           base;
  logic [15:0]           tag;

  always_ff @(posedge clk_gated) begin
    if (selected_conic) begin
      linear_x <= 53'(signed'(selected[ENT_U1_X_LSB +: 52]));
      linear_y <= 53'(signed'(selected[ENT_U1_Y_LSB +: 52]));
      square_x <= 44'(signed'(selected[ENT_U2_X_LSB +: 43]));
      square_y <= 44'(signed'(selected[ENT_U2_Y_LSB +: 43]));
      cube_x <= '0;
      cube_y <= '0;
      weight_linear <= signed'(selected[ENT_E1_LSB +: 27]);
      weight_square <= signed'(selected[ENT_E2_LSB +: 17]);
    end else begin
      linear_x <= times_six(53'(signed'(selected[ENT_C_X_LSB +: 45])));
      linear_y <= times_six(53'(signed'(selected[ENT_C_Y_LSB +: 45])));
      square_x <= 44'(times_six(53'(signed'(selected[ENT_B_X_LSB +: 36]))));
      square_y <= 44'(times_six(53'(signed'(selected[ENT_B_Y_LSB +: 36]))));
      cube_x <= {selected[ENT_A_X_LSB +: 27], 1'b0};
      cube_y <= {selected[ENT_A_Y_LSB +: 27], 1'b0};
      weight_linear <= '0;
      weight_square <= '0;
    end
    count <= selected_count;
    count_square <= selected_count * selected_count;
    conic <= selected_conic;
    start <= in_k < COUNT_BITS'(LANES);
    offset <= in_k[OFFSET_BITS-1:0];
    base <= selected[ENT_P0_LSB +: 48];
    tag <= selected[ENT_TAG_LSB +: 16];
  end

  // P0 to the rounding stage, the tag to the output
  localparam int BASE_DELAY = LATENCY - 4;
  localparam int TAG_DELAY = LATENCY - 2;

  logic [48*BASE_DELAY-1:0] base_delay;
  logic [16*TAG_DELAY-1:0]  tag_delay;

  always_ff @(posedge clk_gated) begin
    base_delay <= {base_delay[48*(BASE_DELAY-1)-1:0], base};
    tag_delay <= {tag_delay[16*(TAG_DELAY-1)-1:0], tag};
  end

  // stage 1: value and stride-LANES differences at k0 = offset, each a small multiple of the
  // coefficients, and the constant term n^3 (cubic) or 2^13 n^2 (conic)
  function automatic logic [WIDTH-1:0] scaled(input logic signed [52:0] value, input int unsigned factor);
    return WIDTH'(value) * WIDTH'(factor);
  endfunction

  function automatic logic [DENOMINATOR_BITS-1:0] scaled_denominator(input logic signed [26:0] value,
                                                                     input int unsigned factor);
    return DENOMINATOR_BITS'(value) * DENOMINATOR_BITS'(factor);
  endfunction

  int unsigned offset_value;
  int unsigned offset_square;
  int unsigned offset_cube;
  int unsigned first_square;
  int unsigned first_cube;
  int unsigned second_cube;

  always_comb begin
    offset_value = (LANES > 1) ? int'(offset) : 0;
    offset_square = offset_value * offset_value;
    offset_cube = offset_square * offset_value;
    first_square = 2 * offset_value * LANES + LANES * LANES;
    first_cube = 3 * offset_square * LANES + 3 * offset_value * LANES * LANES + LANES * LANES * LANES;
    second_cube = 6 * offset_value * LANES * LANES + 6 * LANES * LANES * LANES;
  end

  logic [WIDTH-1:0]            start_x;
  logic [WIDTH-1:0]            start_y;
  logic [WIDTH-1:0]            first_x;
  logic [WIDTH-1:0]            first_y;
  logic [WIDTH-1:0]            second_x;
  logic [WIDTH-1:0]            second_y;
  logic [CUBE_BITS-1:0]        third_x;
  logic [CUBE_BITS-1:0]        third_y;
  logic [DENOMINATOR_BITS-1:0] start_denominator;
  logic [DENOMINATOR_BITS-1:0] first_denominator;
  logic [SQUARE_BITS-1:0]      second_denominator;
  logic [33:0]                 constant;
  logic                        loaded;

  always_ff @(posedge clk_gated) begin
    start_x <= scaled(linear_x, offset_value) + scaled(53'(square_x), offset_square)
               + scaled(53'(cube_x), offset_cube);
    start_y <= scaled(linear_y, offset_value) + scaled(53'(square_y), offset_square)
               + scaled(53'(cube_y), offset_cube);
    first_x <= scaled(linear_x, LANES) + scaled(53'(square_x), first_square) + scaled(53'(cube_x), first_cube);
    first_y <= scaled(linear_y, LANES) + scaled(53'(square_y), first_square) + scaled(53'(cube_y), first_cube);
    second_x <= scaled(53'(square_x), 2 * LANES * LANES) + scaled(53'(cube_x), second_cube);
    second_y <= scaled(53'(square_y), 2 * LANES * LANES) + scaled(53'(cube_y), second_cube);
    third_x <= CUBE_BITS'(cube_x) * CUBE_BITS'(6 * LANES * LANES * LANES);
    third_y <= CUBE_BITS'(cube_y) * CUBE_BITS'(6 * LANES * LANES * LANES);
    start_denominator <= scaled_denominator(weight_linear, offset_value)
                         + scaled_denominator(27'(weight_square), offset_square);
    first_denominator <= scaled_denominator(weight_linear, LANES)
                         + scaled_denominator(27'(weight_square), first_square);
    second_denominator <= SQUARE_BITS'(weight_square) * SQUARE_BITS'(2 * LANES * LANES);
    constant <= conic ? {count_square, 13'b0} : 34'(count_square) * 34'(count);
    loaded <= start;
  end

  // stage 2: load on a curve's first slot in this lane, else one stride on
  logic [WIDTH-1:0]            value_x;
  logic [WIDTH-1:0]            value_y;
  logic [WIDTH-1:0]            difference_x;
  logic [WIDTH-1:0]            difference_y;
  logic [WIDTH-1:0]            curvature_x;
  logic [WIDTH-1:0]            curvature_y;
  logic [CUBE_BITS-1:0]        jerk_x;
  logic [CUBE_BITS-1:0]        jerk_y;
  logic [DENOMINATOR_BITS-1:0] denominator;
  logic [DENOMINATOR_BITS-1:0] denominator_difference;
  logic [SQUARE_BITS-1:0]      denominator_curvature;

  // registers step only with a slot, since the gated clock also runs for slots further down
  always_ff @(posedge clk_gated) begin
    if (valid[1] && loaded) begin
      value_x <= start_x;
      value_y <= start_y;
      difference_x <= first_x;
      difference_y <= first_y;
      curvature_x <= second_x;
      curvature_y <= second_y;
      jerk_x <= third_x;
      jerk_y <= third_y;
      denominator <= start_denominator + DENOMINATOR_BITS'(constant);
      denominator_difference <= first_denominator;
      denominator_curvature <= second_denominator;
    end else if (valid[1]) begin
      value_x <= value_x + difference_x;
      value_y <= value_y + difference_y;
      difference_x <= difference_x + curvature_x;
      difference_y <= difference_y + curvature_y;
      curvature_x <= curvature_x + WIDTH'(signed'(jerk_x));
      curvature_y <= curvature_y + WIDTH'(signed'(jerk_y));
      denominator <= denominator + denominator_difference;
      denominator_difference <= denominator_difference + DENOMINATOR_BITS'(signed'(denominator_curvature));
    end
  end

  // stage 3: dividends X = 2 N + D, and the divisor 2 D normalized to [2^35, 2^36) with the dividends
  // shifted alike
  logic [DIVISOR_BITS-1:0] divisor_raw;
  logic [5:0]              shift;
  logic [WIDTH-1:0]        shifted_x;
  logic [WIDTH-1:0]        shifted_y;

  assign divisor_raw = {denominator, 1'b0};

  always_comb begin
    shift = 6'(DIVISOR_BITS - 1);
    for (int bit_index = 0; bit_index < DIVISOR_BITS; bit_index++) begin
      if (divisor_raw[bit_index]) begin
        shift = 6'(DIVISOR_BITS - 1 - bit_index);
      end
    end
  end

  assign shifted_x = (value_x + WIDTH'(denominator)) << shift;
  assign shifted_y = (value_y + WIDTH'(denominator)) << shift;

  // the quotient lies within 2^24 of zero, so the shifted dividends keep their sign
  logic [DIVISOR_BITS-1:0]  divisor;
  logic [WIDTH-DIGITS-1:0]  top_x;
  logic [WIDTH-DIGITS-1:0]  top_y;
  logic [DIGITS-1:0]        low_x;
  logic [DIGITS-1:0]        low_y;

  always_ff @(posedge clk_gated) begin
    divisor <= divisor_raw << shift;
    top_x <= shifted_x[WIDTH-1:DIGITS];
    top_y <= shifted_y[WIDTH-1:DIGITS];
    low_x <= shifted_x[DIGITS-1:0];
    low_y <= shifted_y[DIGITS-1:0];
  end

  // stages 4 to 11: quotient digits 24 to 1, three a stage
  for (genvar stage = 0; stage < DIVIDER_STAGES; stage++) begin : g_divider
    localparam int STEPS = 3;
    localparam int DONE_BEFORE = 3 * stage;
    localparam int DONE = DONE_BEFORE + STEPS;
    localparam int LEFT_BEFORE = DIGITS - DONE_BEFORE;
    localparam int LEFT = DIGITS - DONE;

    logic [DIVISOR_BITS-1:0] divisor_in;
    logic [DIVISOR_BITS-1:0] divisor_q;

    if (stage == 0) begin : g_first
      assign divisor_in = divisor;
    end else begin : g_next
      assign divisor_in = g_divider[stage-1].divisor_q;
    end

    always_ff @(posedge clk_gated) begin
      divisor_q <= divisor_in;
    end

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic [RESIDUAL_BITS-1:0] sum_in;
      logic [RESIDUAL_BITS-1:0] carry_in;
      logic [3:0]               estimate_in;
      logic [LEFT_BEFORE-1:0]   low_in;
      logic [RESIDUAL_BITS-1:0] sum_next;
      logic [RESIDUAL_BITS-1:0] carry_next;
      logic [3:0]               estimate_next;
      logic [STEPS-1:0]         plus_next;
      logic [STEPS-1:0]         minus_next;

      logic [RESIDUAL_BITS-1:0] sum_q;
      logic [RESIDUAL_BITS-1:0] carry_q;
      logic [DONE-1:0]          plus_q;
      logic [DONE-1:0]          minus_q;

      if (stage == 0) begin : g_first
        logic [WIDTH-DIGITS-1:0] top;
        assign top = (axis == 0) ? top_x : top_y;
        assign sum_in = RESIDUAL_BITS'(signed'(top));
        assign carry_in = '0;
        assign estimate_in = sum_in[DIVISOR_BITS+1:DIVISOR_BITS-2];
        assign low_in = (axis == 0) ? low_x : low_y;
      end else begin : g_next
        assign sum_in = g_divider[stage-1].g_axis[axis].sum_q;
        assign carry_in = g_divider[stage-1].g_axis[axis].carry_q;
        assign estimate_in = g_divider[stage-1].g_axis[axis].estimate_q;
        assign low_in = g_divider[stage-1].g_axis[axis].g_low.low_q;
      end

      tess_lane_divider_stage #(
        .STEPS        (STEPS),
        .DIVISOR_BITS (DIVISOR_BITS)
      ) u_stage (
        .in_sum        (sum_in),
        .in_carry      (carry_in),
        .divisor       (divisor_in),
        .dividend_bits (low_in[LEFT_BEFORE-1 -: STEPS]),
        .in_estimate   (estimate_in),
        .out_sum       (sum_next),
        .out_carry     (carry_next),
        .out_estimate  (estimate_next),
        .plus          (plus_next),
        .minus         (minus_next)
      );

      always_ff @(posedge clk_gated) begin
        sum_q <= sum_next;
        carry_q <= carry_next;
      end

      logic [3:0] estimate_q;

      always_ff @(posedge clk_gated) begin
        estimate_q <= estimate_next;
      end

      if (stage == 0) begin : g_digits
        always_ff @(posedge clk_gated) begin
          plus_q <= plus_next;
          minus_q <= minus_next;
        end
      end else begin : g_digits
        always_ff @(posedge clk_gated) begin
          plus_q <= {g_divider[stage-1].g_axis[axis].plus_q, plus_next};
          minus_q <= {g_divider[stage-1].g_axis[axis].minus_q, minus_next};
        end
      end

      if (LEFT > 0) begin : g_low
        logic [LEFT-1:0] low_q;
        always_ff @(posedge clk_gated) begin
          low_q <= low_in[LEFT-1:0];
        end
      end
    end
  end

  // stage 12: quotient digit 0, the floor quotient, and whether the remainder is zero (a tie of
  // the rounding)
  localparam int LAST = DIVIDER_STAGES - 1;

  logic [1:0][RESIDUAL_BITS-1:0] remainder;
  logic [1:0][RESIDUAL_BITS-1:0] restored;
  logic [1:0][DIGITS-1:0]        plus_digits;
  logic [1:0][DIGITS-1:0]        minus_digits;

  for (genvar axis = 0; axis < 2; axis++) begin : g_final
    logic [RESIDUAL_BITS-1:0] sum;
    logic [RESIDUAL_BITS-1:0] carry;
    logic [3:0]               estimate;
    logic                     plus;
    logic                     minus;

    tess_lane_divider_stage #(
      .STEPS        (1),
      .DIVISOR_BITS (DIVISOR_BITS)
    ) u_stage (
      .in_sum        (g_divider[LAST].g_axis[axis].sum_q),
      .in_carry      (g_divider[LAST].g_axis[axis].carry_q),
      .divisor       (g_divider[LAST].divisor_q),
      .dividend_bits (g_divider[LAST].g_axis[axis].g_low.low_q),
      .in_estimate   (g_divider[LAST].g_axis[axis].estimate_q),
      .out_sum       (sum),
      .out_carry     (carry),
      .out_estimate  (estimate),
      .plus          (plus),
      .minus         (minus)
    );

    assign remainder[axis] = sum + carry;
    assign restored[axis] = sum + carry + RESIDUAL_BITS'(g_divider[LAST].divisor_q);
    assign plus_digits[axis] = {g_divider[LAST].g_axis[axis].plus_q, plus};
    assign minus_digits[axis] = {g_divider[LAST].g_axis[axis].minus_q, minus};
  end

  logic [24:0] rounded_x;
  logic [24:0] rounded_y;
  logic [1:0]  negative;
  logic [1:0]  tie;

  always_ff @(posedge clk_gated) begin
    rounded_x <= 25'(signed'(base_delay[48*(BASE_DELAY-1) +: 24])) + 25'(plus_digits[0]) - 25'(minus_digits[0]);
    rounded_y <= 25'(signed'(base_delay[48*(BASE_DELAY-1)+24 +: 24])) + 25'(plus_digits[1]) - 25'(minus_digits[1]);
    for (int axis = 0; axis < 2; axis++) begin
      negative[axis] <= remainder[axis][RESIDUAL_BITS-1];
      tie[axis] <= remainder[axis][RESIDUAL_BITS-1] ? restored[axis] == '0 : remainder[axis] == '0;
    end
  end

  // stage 13: nearest with ties away from zero, P0 + q - 1 on a tie at or below zero
  logic [23:0] point_x;
  logic [23:0] point_y;

  // the rounded point lies in the coordinate range, so 25 bits hold P0 + q exactly
  always_comb begin
    logic [24:0] below_x;
    logic [24:0] below_y;
    below_x = rounded_x - 25'(negative[0]) - 25'd1;
    below_y = rounded_y - 25'(negative[1]) - 25'd1;
    point_x = (tie[0] && below_x[24]) ? below_x[23:0] : rounded_x[23:0] - 24'(negative[0]);
    point_y = (tie[1] && below_y[24]) ? below_y[23:0] : rounded_y[23:0] - 24'(negative[1]);
  end

  // the point waits one more stage before it leaves. At 14 stages the east traffic of the
  // testbench's ring run at three lanes ends before its late snapshot commands, which then fail
  logic [47:0] point;

  always_ff @(posedge clk_gated) begin
    point <= {point_y, point_x};
    out_vertex <= {tag_delay[16*(TAG_DELAY-1) +: 16], point};
  end

endmodule
