// two lanes on the same inputs, with gate forces of their own; each output is one part of the
// relation between them that the proof holds: what a stage holds agrees wherever the stage is valid
module lane_gate_probe (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 gate_force_a,
  input  logic                 gate_force_b,
  input  logic                 in_valid,
  input  logic [10:0]          in_k,
  input  logic [1:0]           in_select,
  input  logic [1:0][319:0]    in_records,
  output logic [20:0]          same
);

  logic        out_valid_a;
  logic        out_valid_b;
  logic [63:0] out_vertex_a;
  logic [63:0] out_vertex_b;

  tess_lane #(.LANES (2), .RECORDS (2)) a (
    .clk (clk), .rst (rst), .gate_force (gate_force_a), .scan_en (1'b0), .in_valid (in_valid),
    .in_k (in_k), .in_select (in_select), .in_records (in_records), .out_valid (out_valid_a),
    .out_vertex (out_vertex_a));

  tess_lane #(.LANES (2), .RECORDS (2)) b (
    .clk (clk), .rst (rst), .gate_force (gate_force_b), .scan_en (1'b0), .in_valid (in_valid),
    .in_k (in_k), .in_select (in_select), .in_records (in_records), .out_valid (out_valid_b),
    .out_vertex (out_vertex_b));

  logic [14:0] valid;

  assign valid = a.valid;
  logic same_valid;
  logic same_steps;
  logic same_output;

  assign same_valid = a.valid == b.valid;

  // the registers stepped by forward differences, which hold a curve from slot to slot
  assign same_steps = a.value_x_complement == b.value_x_complement
                    && a.value_y_complement == b.value_y_complement
                    && a.difference_x_complement == b.difference_x_complement
                    && a.difference_y_complement == b.difference_y_complement
                    && a.curvature_x_complement == b.curvature_x_complement
                    && a.curvature_y_complement == b.curvature_y_complement
                    && a.jerk_x_complement == b.jerk_x_complement
                    && a.jerk_y_complement == b.jerk_y_complement
                    && a.denominator_complement == b.denominator_complement
                    && a.denominator_difference_complement == b.denominator_difference_complement
                    && a.denominator_curvature_complement == b.denominator_curvature_complement;

  // stage k holds the slot whose valid bit is valid[k]
  logic stage0;
  logic stage1;
  logic stage3;
  logic [7:0] stage_divider;
  logic stage12;
  logic stage13;
  logic stage14;
  logic [10:0] stage_base;
  logic [12:0] stage_tag;

  assign stage0 = a.linear_x_complement == b.linear_x_complement
                && a.linear_y_complement == b.linear_y_complement
                && a.square_x_complement == b.square_x_complement
                && a.square_y_complement == b.square_y_complement
                && a.cube_x_complement == b.cube_x_complement
                && a.cube_y_complement == b.cube_y_complement
                && a.weight_linear_complement == b.weight_linear_complement
                && a.weight_square_complement == b.weight_square_complement
                && a.count_complement == b.count_complement
                && a.count_square_complement == b.count_square_complement
                && a.conic_complement == b.conic_complement
                && a.start_complement == b.start_complement
                && a.offset_complement == b.offset_complement
                && a.base == b.base
                && a.tag_complement == b.tag_complement;

  assign stage1 = a.start_x == b.start_x && a.start_y == b.start_y
                && a.first_x == b.first_x && a.first_y == b.first_y
                && a.second_x == b.second_x && a.second_y == b.second_y
                && a.third_x == b.third_x && a.third_y == b.third_y
                && a.start_denominator_complement == b.start_denominator_complement
                && a.first_denominator == b.first_denominator
                && a.second_denominator == b.second_denominator
                && a.loaded_complement == b.loaded_complement;
  logic stage1_constant;
  assign stage1_constant = a.constant_complement == b.constant_complement;

  // the constant term's register loads on every edge of the lane's gated clock from stage 0's
  // count, n^2 and kind. These copies load the same stage 0 registers on the same clock, so the
  // term is one function of them in each lane, and equal copies give equal terms
  logic [32:0] constant_inputs_a;
  logic [32:0] constant_inputs_b;

  always_ff @(posedge a.clk_gated) begin
    constant_inputs_a <= {a.count_square_complement, a.count_complement, a.conic_complement};
  end

  always_ff @(posedge b.clk_gated) begin
    constant_inputs_b <= {b.count_square_complement, b.count_complement, b.conic_complement};
  end

  assign stage3 = a.divisor_complement == b.divisor_complement
                && a.top_x_complement == b.top_x_complement && a.top_y_complement == b.top_y_complement
                && a.low_x_complement == b.low_x_complement && a.low_y_complement == b.low_y_complement;

  for (genvar s = 0; s < 8; s++) begin : g_divider
    logic [1:0] axis_same;
    for (genvar x = 0; x < 2; x++) begin : g_axis
      if (s < 7) begin : g_low
        assign axis_same[x] = a.g_divider[s].g_axis[x].sum_complement == b.g_divider[s].g_axis[x].sum_complement
                            && a.g_divider[s].g_axis[x].carry_complement == b.g_divider[s].g_axis[x].carry_complement
                            && a.g_divider[s].g_axis[x].estimate_complement == b.g_divider[s].g_axis[x].estimate_complement
                            && a.g_divider[s].g_axis[x].plus_stored == b.g_divider[s].g_axis[x].plus_stored
                            && a.g_divider[s].g_axis[x].minus_stored == b.g_divider[s].g_axis[x].minus_stored
                            && a.g_divider[s].g_axis[x].g_low.low_stored == b.g_divider[s].g_axis[x].g_low.low_stored;
      end else begin : g_last
        assign axis_same[x] = a.g_divider[s].g_axis[x].sum_complement == b.g_divider[s].g_axis[x].sum_complement
                            && a.g_divider[s].g_axis[x].carry_complement == b.g_divider[s].g_axis[x].carry_complement
                            && a.g_divider[s].g_axis[x].estimate_complement == b.g_divider[s].g_axis[x].estimate_complement
                            && a.g_divider[s].g_axis[x].plus_stored == b.g_divider[s].g_axis[x].plus_stored
                            && a.g_divider[s].g_axis[x].minus_stored == b.g_divider[s].g_axis[x].minus_stored;
      end
    end
    assign stage_divider[s] = &axis_same && a.g_divider[s].divisor_stored == b.g_divider[s].divisor_stored;
  end

  assign stage12 = a.rounded_x_complement == b.rounded_x_complement
                 && a.rounded_y_complement == b.rounded_y_complement
                 && a.negative_complement == b.negative_complement
                 && a.tie_complement == b.tie_complement;
  assign stage13 = a.point == b.point;
  assign stage14 = out_vertex_a == out_vertex_b;

  for (genvar j = 0; j < 11; j++) begin : g_base
    assign stage_base[j] = a.base_delay[48*j +: 48] == b.base_delay[48*j +: 48];
  end
  for (genvar j = 0; j < 13; j++) begin : g_tag
    assign stage_tag[j] = a.tag_delay[16*j +: 16] == b.tag_delay[16*j +: 16];
  end

  logic [14:0] stage_same;

  always_comb begin
    stage_same = '1;
    stage_same[0] = stage0;
    stage_same[1] = stage1 && stage1_constant && stage_base[0] && stage_tag[0];
    stage_same[3] = stage3;
    for (int s = 0; s < 8; s++) begin
      stage_same[4 + s] = stage_divider[s];
    end
    for (int j = 1; j < 11; j++) begin
      stage_same[j + 1] = stage_same[j + 1] && stage_base[j];
    end
    for (int j = 1; j < 13; j++) begin
      stage_same[j + 1] = stage_same[j + 1] && stage_tag[j];
    end
    stage_same[12] = stage_same[12] && stage12;
    stage_same[13] = stage_same[13] && stage13;
    stage_same[14] = stage_same[14] && stage14;
  end

  assign same_output = out_valid_a == out_valid_b && (!out_valid_a || out_vertex_a == out_vertex_b);

  // one part a proof: the valid bits, the stepped registers, each stage where it is valid (stage 2
  // is the stepped registers), and the output
  always_comb begin
    same[0] = same_valid;
    same[1] = same_steps;
    for (int k = 0; k < 15; k++) begin
      same[2 + k] = ~valid[k] | stage_same[k];
    end
    same[17] = same_output;
    // stage 1 also in two parts: all but the constant term, and the constant term n^3 or 2^13 n^2
    same[18] = ~valid[1] | (stage1 && stage_base[0] && stage_tag[0]);
    same[19] = ~valid[1] | stage1_constant;
    same[20] = ~valid[1] | constant_inputs_a == constant_inputs_b;
  end

endmodule
