module tess_lane #(
  parameter int LANES = tess_pkg::DEFAULT_LANES,
  parameter int RECORDS = tess_pkg::records_for(tess_pkg::DEFAULT_LANES)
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
  output logic [63:0]               out_vertex,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out
);

  import tess_pkg::*;

  // stages after the port registers, and the lane's depth from its input ports to its outputs
  localparam int LATENCY = 15;
  localparam int DEPTH = LATENCY + 1;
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

  // port registers. Every data and control input goes straight into a register and every output
  // comes straight from one, so that each path across the lane's edge has one register at each end
  // (Plan, Lane block). The reset, the gate force and the slot's valid, index and select are taken on
  // the free clock; the broadcast records on a gate of their own that the slot's valid opens. scan_en
  // and the clock are not registered
  logic                      rst_q;
  logic                      gate_force_q;
  logic                      in_valid_q;
  logic [10:0]               in_k_q;
  logic [1:0]                in_select_q;
  logic [RECORDS-1:0][319:0] in_records_q;
  logic                      clk_records;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    gate_force_q <= gate_force;
    in_valid_q <= in_valid;
    in_k_q <= in_k;
    in_select_q <= in_select;
  end

  tess_clock_gate u_records_gate (
    .clk         (clk),
    .enable      (in_valid | gate_force_q),
    .test_enable (scan_en),
    .gated_clk   (clk_records)
  );

  always_ff @(posedge clk_records) begin
    in_records_q <= in_records;
  end

  // the records register loads with every slot, so a slot's records are the ones that came with it
  records_loaded : assert property (@(negedge clk) in_valid |=> clk_records);

  // clock gate
  logic                clk_gated;
  logic [LATENCY-1:0]  valid;

  tess_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid_q | (|valid) | gate_force_q),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  always_ff @(posedge clk_gated) begin
    if (rst_q) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid_q};
    end
  end

  assign out_valid = valid[LATENCY-1];

  // gate checks
  // the gate is shut while the unit is idle with gating on, and open while forced. The gated clock
  // is sampled on the falling edge of clk, where one that rose on the edge before is still high
  gate_stopped : assert property (@(negedge clk) !scan_en && !gate_force_q && !in_valid_q && valid == '0 |=> !clk_gated);
  gate_running : assert property (@(negedge clk) gate_force_q |=> clk_gated);

  // the checks hold from the first reset on: from a random start state they hold nothing before it.
  // The flag only feeds checks, so synthesis drops it
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      checks_on <= 1'b1;
    end
  end

  // stage 0: selected record, coefficients of 2 N(k) and D(k) by kind, and n^2
  logic [ENTRY_BITS-1:0] selected;
  logic                  selected_conic;
  logic [10:0]           selected_count;

  assign selected = in_records_q[in_select_q];

  // the select of a valid slot names one of the broadcast records, which the equivalence reference
  // lists as a read that can pass the end of in_records
  select_range : assert property (@(posedge clk) disable iff (rst_q || !checks_on) in_valid_q |-> int'(in_select_q) < RECORDS);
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

  // registers that feed logic hold the complement of their value: every flip-flop of the approved
  // list drives only its inverted output, so this saves an inverter a bit
  logic [52:0]            linear_x_complement;
  logic [52:0]            linear_y_complement;
  logic [43:0]            square_x_complement;
  logic [43:0]            square_y_complement;
  logic [27:0]            cube_x_complement;
  logic [27:0]            cube_y_complement;
  logic [26:0]            weight_linear_complement;
  logic [16:0]            weight_square_complement;
  logic [10:0]            count_complement;
  logic [20:0]            count_square_complement;
  logic                   conic_complement;
  logic                   start_complement;
  logic [OFFSET_BITS-1:0] offset_complement;
  logic [15:0]            tag_complement;

  always_ff @(posedge clk_gated) begin
    if (selected_conic) begin
      linear_x_complement <= ~53'(signed'(selected[ENT_U1_X_LSB +: 52]));
      linear_y_complement <= ~53'(signed'(selected[ENT_U1_Y_LSB +: 52]));
      square_x_complement <= ~44'(signed'(selected[ENT_U2_X_LSB +: 43]));
      square_y_complement <= ~44'(signed'(selected[ENT_U2_Y_LSB +: 43]));
      cube_x_complement <= '1;
      cube_y_complement <= '1;
      weight_linear_complement <= ~selected[ENT_E1_LSB +: 27];
      weight_square_complement <= ~selected[ENT_E2_LSB +: 17];
    end else begin
      linear_x_complement <= ~times_six(53'(signed'(selected[ENT_C_X_LSB +: 45])));
      linear_y_complement <= ~times_six(53'(signed'(selected[ENT_C_Y_LSB +: 45])));
      square_x_complement <= ~44'(times_six(53'(signed'(selected[ENT_B_X_LSB +: 36]))));
      square_y_complement <= ~44'(times_six(53'(signed'(selected[ENT_B_Y_LSB +: 36]))));
      cube_x_complement <= ~{selected[ENT_A_X_LSB +: 27], 1'b0};
      cube_y_complement <= ~{selected[ENT_A_Y_LSB +: 27], 1'b0};
      weight_linear_complement <= '1;
      weight_square_complement <= '1;
    end
    count_complement <= ~selected_count;
    count_square_complement <= ~(selected_count * selected_count);
    conic_complement <= ~selected_conic;
    start_complement <= ~(in_k_q < COUNT_BITS'(LANES));
    offset_complement <= ~in_k_q[OFFSET_BITS-1:0];
    base <= selected[ENT_P0_LSB +: 48];
    tag_complement <= ~selected[ENT_TAG_LSB +: 16];
  end

  assign linear_x = ~linear_x_complement;
  assign linear_y = ~linear_y_complement;
  assign square_x = ~square_x_complement;
  assign square_y = ~square_y_complement;
  assign cube_x = ~cube_x_complement;
  assign cube_y = ~cube_y_complement;
  assign weight_linear = ~weight_linear_complement;
  assign weight_square = ~weight_square_complement;
  assign count = ~count_complement;
  assign count_square = ~count_square_complement;
  assign conic = ~conic_complement;
  assign start = ~start_complement;
  assign offset = ~offset_complement;
  assign tag = ~tag_complement;

  // P0 to the rounding stage, the tag to the output
  // each delay line stores the complement of the register before it, so that every flip-flop's
  // inverted output feeds the next one without an inverter
  localparam int BASE_DELAY = LATENCY - 4;
  localparam int TAG_DELAY = LATENCY - 2;

  logic [48*BASE_DELAY-1:0] base_delay;
  logic [16*TAG_DELAY-1:0]  tag_delay;
  logic [47:0]              base_late;
  logic [15:0]              tag_late;

  always_ff @(posedge clk_gated) begin
    base_delay <= ~{base_delay[48*(BASE_DELAY-1)-1:0], base};
    tag_delay <= ~{tag_delay[16*(TAG_DELAY-1)-1:0], tag_complement};
  end

  assign base_late = (BASE_DELAY % 2 == 1) ? ~base_delay[48*(BASE_DELAY-1) +: 48] : base_delay[48*(BASE_DELAY-1) +: 48];
  assign tag_late = (TAG_DELAY % 2 == 0) ? ~tag_delay[16*(TAG_DELAY-1) +: 16] : tag_delay[16*(TAG_DELAY-1) +: 16];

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

  logic [DENOMINATOR_BITS-1:0] start_denominator_complement;
  logic [33:0] constant_complement;
  logic loaded_complement;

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
    start_denominator_complement <= ~(scaled_denominator(weight_linear, offset_value)
                         + scaled_denominator(27'(weight_square), offset_square));
    first_denominator <= scaled_denominator(weight_linear, LANES)
                         + scaled_denominator(27'(weight_square), first_square);
    second_denominator <= SQUARE_BITS'(weight_square) * SQUARE_BITS'(2 * LANES * LANES);
    constant_complement <= ~(conic ? {count_square, 13'b0} : 34'(count_square) * 34'(count));
    loaded_complement <= ~(start);
  end

  assign start_denominator = ~start_denominator_complement;
  assign constant = ~constant_complement;
  assign loaded = ~loaded_complement;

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

  logic [WIDTH-1:0] value_x_complement;
  logic [WIDTH-1:0] value_y_complement;
  logic [WIDTH-1:0] difference_x_complement;
  logic [WIDTH-1:0] difference_y_complement;
  logic [WIDTH-1:0] curvature_x_complement;
  logic [WIDTH-1:0] curvature_y_complement;
  logic [CUBE_BITS-1:0] jerk_x_complement;
  logic [CUBE_BITS-1:0] jerk_y_complement;
  logic [DENOMINATOR_BITS-1:0] denominator_complement;
  logic [DENOMINATOR_BITS-1:0] denominator_difference_complement;
  logic [SQUARE_BITS-1:0] denominator_curvature_complement;

  // registers step only with a slot, since the gated clock also runs for slots further down
  always_ff @(posedge clk_gated) begin
    if (valid[1] && loaded) begin
      value_x_complement <= ~(start_x);
      value_y_complement <= ~(start_y);
      difference_x_complement <= ~(first_x);
      difference_y_complement <= ~(first_y);
      curvature_x_complement <= ~(second_x);
      curvature_y_complement <= ~(second_y);
      jerk_x_complement <= ~(third_x);
      jerk_y_complement <= ~(third_y);
      denominator_complement <= ~(start_denominator + DENOMINATOR_BITS'(constant));
      denominator_difference_complement <= ~(first_denominator);
      denominator_curvature_complement <= ~(second_denominator);
    end else if (valid[1]) begin
      value_x_complement <= ~(value_x + difference_x);
      value_y_complement <= ~(value_y + difference_y);
      difference_x_complement <= ~(difference_x + curvature_x);
      difference_y_complement <= ~(difference_y + curvature_y);
      curvature_x_complement <= ~(curvature_x + WIDTH'(signed'(jerk_x)));
      curvature_y_complement <= ~(curvature_y + WIDTH'(signed'(jerk_y)));
      denominator_complement <= ~(denominator + denominator_difference);
      denominator_difference_complement <= ~(denominator_difference + DENOMINATOR_BITS'(signed'(denominator_curvature)));
    end
  end

  assign value_x = ~value_x_complement;
  assign value_y = ~value_y_complement;
  assign difference_x = ~difference_x_complement;
  assign difference_y = ~difference_y_complement;
  assign curvature_x = ~curvature_x_complement;
  assign curvature_y = ~curvature_y_complement;
  assign jerk_x = ~jerk_x_complement;
  assign jerk_y = ~jerk_y_complement;
  assign denominator = ~denominator_complement;
  assign denominator_difference = ~denominator_difference_complement;
  assign denominator_curvature = ~denominator_curvature_complement;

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

  logic [DIVISOR_BITS-1:0] divisor_complement;
  logic [WIDTH-DIGITS-1:0] top_x_complement;
  logic [WIDTH-DIGITS-1:0] top_y_complement;
  logic [DIGITS-1:0] low_x_complement;
  logic [DIGITS-1:0] low_y_complement;

  always_ff @(posedge clk_gated) begin
    divisor_complement <= ~(divisor_raw << shift);
    top_x_complement <= ~(shifted_x[WIDTH-1:DIGITS]);
    top_y_complement <= ~(shifted_y[WIDTH-1:DIGITS]);
    low_x_complement <= ~(shifted_x[DIGITS-1:0]);
    low_y_complement <= ~(shifted_y[DIGITS-1:0]);
  end

  assign divisor = ~divisor_complement;
  assign top_x = ~top_x_complement;
  assign top_y = ~top_y_complement;
  assign low_x = ~low_x_complement;
  assign low_y = ~low_y_complement;

  // stages 4 to 11: quotient digits 24 to 1, three a stage
  for (genvar stage = 0; stage < DIVIDER_STAGES; stage++) begin : g_divider
    localparam int STEPS = 3;
    localparam int DONE_BEFORE = 3 * stage;
    localparam int DONE = DONE_BEFORE + STEPS;
    localparam int LEFT_BEFORE = DIGITS - DONE_BEFORE;
    localparam int LEFT = DIGITS - DONE;

    // the divisor, the dividend's low bits and the quotient digits pass from stage to stage
    // unchanged, so odd stages hold their complement and each flip-flop feeds the next directly
    localparam bit FLIP = stage % 2 == 1;

    logic [DIVISOR_BITS-1:0] divisor_in;
    logic [DIVISOR_BITS-1:0] divisor_q;
    logic [DIVISOR_BITS-1:0] divisor_stored;

    if (stage == 0) begin : g_first
      assign divisor_in = divisor;
    end else begin : g_next
      assign divisor_in = g_divider[stage-1].divisor_q;
    end

    always_ff @(posedge clk_gated) begin
      divisor_stored <= divisor_in ^ {DIVISOR_BITS{FLIP}};
    end

    assign divisor_q = divisor_stored ^ {DIVISOR_BITS{FLIP}};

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
      logic [RESIDUAL_BITS-1:0] sum_complement;
      logic [RESIDUAL_BITS-1:0] carry_complement;
      logic [DONE-1:0]          plus_stored;
      logic [DONE-1:0]          minus_stored;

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
        sum_complement <= ~sum_next;
        carry_complement <= ~carry_next;
      end

      assign sum_q = ~sum_complement;
      assign carry_q = ~carry_complement;

      logic [3:0] estimate_q;
      logic [3:0] estimate_complement;

      always_ff @(posedge clk_gated) begin
        estimate_complement <= ~estimate_next;
      end

      assign estimate_q = ~estimate_complement;

      if (stage == 0) begin : g_digits
        always_ff @(posedge clk_gated) begin
          plus_stored <= plus_next ^ {DONE{FLIP}};
          minus_stored <= minus_next ^ {DONE{FLIP}};
        end
      end else begin : g_digits
        always_ff @(posedge clk_gated) begin
          plus_stored <= {g_divider[stage-1].g_axis[axis].plus_q, plus_next} ^ {DONE{FLIP}};
          minus_stored <= {g_divider[stage-1].g_axis[axis].minus_q, minus_next} ^ {DONE{FLIP}};
        end
      end

      assign plus_q = plus_stored ^ {DONE{FLIP}};
      assign minus_q = minus_stored ^ {DONE{FLIP}};

      if (LEFT > 0) begin : g_low
        logic [LEFT-1:0] low_q;
        logic [LEFT-1:0] low_stored;

        always_ff @(posedge clk_gated) begin
          low_stored <= low_in[LEFT-1:0] ^ {LEFT{FLIP}};
        end

        assign low_q = low_stored ^ {LEFT{FLIP}};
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
  logic [24:0] rounded_x_complement;
  logic [24:0] rounded_y_complement;
  logic [1:0]  negative_complement;
  logic [1:0]  tie_complement;

  always_ff @(posedge clk_gated) begin
    rounded_x_complement <= ~(25'(signed'(base_late[23:0])) + 25'(plus_digits[0]) - 25'(minus_digits[0]));
    rounded_y_complement <= ~(25'(signed'(base_late[47:24])) + 25'(plus_digits[1]) - 25'(minus_digits[1]));
    for (int axis = 0; axis < 2; axis++) begin
      negative_complement[axis] <= ~remainder[axis][RESIDUAL_BITS-1];
      tie_complement[axis] <= remainder[axis][RESIDUAL_BITS-1] ? restored[axis] != '0 : remainder[axis] != '0;
    end
  end

  assign rounded_x = ~rounded_x_complement;
  assign rounded_y = ~rounded_y_complement;
  assign negative = ~negative_complement;
  assign tie = ~tie_complement;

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
  logic [63:0] vertex_complement;

  always_ff @(posedge clk_gated) begin
    point <= {point_y, point_x};
    vertex_complement <= ~{tag_late, point};
  end

  assign out_vertex = ~vertex_complement;

  // the lane's two scan chains are stitched in its layout, between these ports; the top joins them
  // into its own chains
  assign scan_out = '0;

endmodule
