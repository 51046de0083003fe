module tess_coefficient_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         gate_force,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [271:0] in_record,
  input  logic         count_valid,
  input  logic [10:0]  count,
  output logic         out_valid,
  output logic [319:0] out_entry
);

  import tess_pkg::*;

  localparam int LATENCY = 8;

  // the curve buffer reads the record a second time to land here three cycles after its count,
  // which leaves five stages: operands, the first product's two halves, their sum, the second
  // product's two halves, and their sum in the entry. Each product is split by its factor's halves,
  // so that no stage holds a whole multiplier and its carry-propagate adder
  localparam int RECORD_LEAD = 3;

  // clock gate and valid pipeline
  logic               gated_clk;
  logic [LATENCY-1:0] valid;

  tess_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (count_valid | (|valid) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], count_valid};
    end
  end

  assign out_valid = valid[LATENCY-1];

  // the checks below hold from the first reset on: from a random start state they hold nothing before
  // it. The flag only feeds checks, so synthesis drops it
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // an unknown reset disables the check as well, because the core's reset synchronizer holds x for the
  // first two core edges and a four-state run would otherwise compare the start state
  record_aligned : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) in_valid == valid[RECORD_LEAD-1]);

  // gate checks
  // the gate is shut while the unit is idle with gating on, and open while forced. The gated clock
  // is sampled on the falling edge of clk, where one that rose on the edge before is still high
  gate_stopped : assert property (@(negedge clk) !scan_en && !gate_force && !count_valid && valid == '0 |=> !gated_clk);
  gate_running : assert property (@(negedge clk) gate_force |=> gated_clk);

  // n^2 ready beside the count when the record lands
  // the count's delay line stores the complement of the register before it, so that every
  // flip-flop's inverted output feeds the next one without an inverter
  logic [11*(LATENCY-1)-1:0] count_delay;
  logic [10:0]               square_count;
  logic [20:0]               square_complement;
  logic [20:0]               square;

  always_ff @(posedge gated_clk) begin
    count_delay <= ~{count_delay[11*(LATENCY-2)-1:0], count};
    square_complement <= ~(square_count * square_count);
  end

  function automatic logic [10:0] delayed_count(input logic [11*(LATENCY-1)-1:0] line, input int index);
    return (index % 2 == 0) ? ~line[11*index +: 11] : line[11*index +: 11];
  endfunction

  assign square_count = delayed_count(count_delay, RECORD_LEAD - 2);
  assign square = ~square_complement;

  // record fields
  logic signed [23:0] x [4];
  logic signed [23:0] y [4];
  logic [15:0]        w;
  logic               conic;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x[i] = in_record[48*i +: 24];
      y[i] = in_record[48*i+24 +: 24];
    end
  end

  assign w = in_record[REC_W_LSB +: 16];
  assign conic = in_record[REC_KIND];

  function automatic logic signed [26:0] cubic_a(
    input logic signed [23:0] p0,
    input logic signed [23:0] p1,
    input logic signed [23:0] p2,
    input logic signed [23:0] p3
  );
    return 27'(p3) - 27'(p0) + 27'(p1) + 27'(p1) + 27'(p1) - 27'(p2) - 27'(p2) - 27'(p2);
  endfunction

  function automatic logic signed [25:0] cubic_b(
    input logic signed [23:0] p0,
    input logic signed [23:0] p1,
    input logic signed [23:0] p2
  );
    return 26'(p0) - 26'(p1) - 26'(p1) + 26'(p2);
  endfunction

  // operand stage: differences, the first factor and the fields that go straight to the entry
  // registers that feed logic hold their complement and the others their value, so that no
  // flip-flop output needs an inverter on its way to the entry
  logic [24:0] operand_slope_x_complement;
  logic [24:0] operand_slope_y_complement;
  logic [20:0] operand_factor_complement;
  logic [25:0] operand_second_x;
  logic [25:0] operand_second_y;
  logic [63:0] operand_low_fields_complement;
  logic [26:0] operand_cubic_x_complement;
  logic [26:0] operand_cubic_y_complement;
  logic [15:0] operand_w_complement;
  logic        operand_conic;

  always_ff @(posedge gated_clk) begin
    operand_slope_x_complement <= ~(25'(x[1]) - 25'(x[0]));
    operand_slope_y_complement <= ~(25'(y[1]) - 25'(y[0]));
    operand_factor_complement <= ~(conic ? 21'(w) : square);
    operand_second_x <= conic ? 26'(x[2]) - 26'(x[0]) : cubic_b(x[0], x[1], x[2]);
    operand_second_y <= conic ? 26'(y[2]) - 26'(y[0]) : cubic_b(y[0], y[1], y[2]);
    operand_low_fields_complement <= ~{in_record[REC_TAG_LSB +: 16], y[0], x[0]};
    operand_cubic_x_complement <= ~cubic_a(x[0], x[1], x[2], x[3]);
    operand_cubic_y_complement <= ~cubic_a(y[0], y[1], y[2], y[3]);
    operand_w_complement <= ~w;
    operand_conic <= conic;
  end

  // first product, low and high halves: c' n^2 (cubic) or E = w (P1 - P0) (conic), one product an
  // axis, as slope f[10:0] and slope f[20:11]. The high half is kept to the bits below 2^45 once
  // shifted, which is all that the 45-bit product holds. The conic's low field w n - 2^14 n and its
  // weight complement 2^14 - w are formed here too
  logic signed [24:0] slope_x;
  logic signed [24:0] slope_y;
  logic [20:0]        first_factor;
  logic [15:0]        operand_w;
  logic [10:0]        partial_count;

  assign slope_x = ~operand_slope_x_complement;
  assign slope_y = ~operand_slope_y_complement;
  assign first_factor = ~operand_factor_complement;
  assign operand_w = ~operand_w_complement;
  assign partial_count = delayed_count(count_delay, RECORD_LEAD);

  logic [35:0]  partial_low_x_complement;
  logic [35:0]  partial_low_y_complement;
  logic [33:0]  partial_high_x_complement;
  logic [33:0]  partial_high_y_complement;
  logic [25:0]  partial_second_x_complement;
  logic [25:0]  partial_second_y_complement;
  logic [107:0] partial_low_fields;
  logic [26:0]  partial_cubic_y;
  logic         partial_conic;

  always_ff @(posedge gated_clk) begin
    partial_low_x_complement <= ~(36'(signed'(slope_x)) * 36'(signed'({1'b0, first_factor[10:0]})));
    partial_low_y_complement <= ~(36'(signed'(slope_y)) * 36'(signed'({1'b0, first_factor[10:0]})));
    partial_high_x_complement <= ~(34'(signed'(slope_x)) * 34'(signed'({1'b0, first_factor[20:11]})));
    partial_high_y_complement <= ~(34'(signed'(slope_y)) * 34'(signed'({1'b0, first_factor[20:11]})));
    partial_second_x_complement <= ~operand_second_x;
    partial_second_y_complement <= ~operand_second_y;
    partial_low_fields[63:0] <= ~operand_low_fields_complement;
    partial_low_fields[90:64] <= operand_conic ? 27'(operand_w * partial_count) - 27'({partial_count, 14'b0})
                                               : ~operand_cubic_x_complement;
    partial_low_fields[107:91] <= operand_conic ? 17'd16384 - {1'b0, operand_w} : 17'(0);
    partial_cubic_y <= ~operand_cubic_y_complement;
    partial_conic <= operand_conic;
  end

  // first product, the halves summed: the multiplicand and factor of the second product are chosen
  // by kind here, so that no select lies ahead of it
  logic signed [35:0] partial_low_x;
  logic signed [35:0] partial_low_y;
  logic [33:0]        partial_high_x;
  logic [33:0]        partial_high_y;
  logic signed [25:0] second_x;
  logic signed [25:0] second_y;
  logic signed [44:0] product_x;
  logic signed [44:0] product_y;
  logic [10:0]        product_count;

  assign partial_low_x = ~partial_low_x_complement;
  assign partial_low_y = ~partial_low_y_complement;
  assign partial_high_x = ~partial_high_x_complement;
  assign partial_high_y = ~partial_high_y_complement;
  assign second_x = ~partial_second_x_complement;
  assign second_y = ~partial_second_y_complement;
  assign product_count = delayed_count(count_delay, RECORD_LEAD + 1);

  assign product_x = 45'(partial_low_x) + {partial_high_x, 11'b0};
  assign product_y = 45'(partial_low_y) + {partial_high_y, 11'b0};

  // the carried term is c' n^2 for a cubic and P2 - P0 for a conic
  logic [40:0]  product_multiplicand_x_complement;
  logic [40:0]  product_multiplicand_y_complement;
  logic [44:0]  product_carried_x_complement;
  logic [44:0]  product_carried_y_complement;
  logic [11:0]  product_factor_complement;
  logic [107:0] product_low_fields_complement;
  logic [26:0]  product_cubic_y_complement;
  logic         product_conic;

  always_ff @(posedge gated_clk) begin
    product_multiplicand_x_complement <= ~(partial_conic ? product_x[40:0] : 41'(second_x));
    product_multiplicand_y_complement <= ~(partial_conic ? product_y[40:0] : 41'(second_y));
    product_carried_x_complement <= ~(partial_conic ? 45'(second_x) : product_x);
    product_carried_y_complement <= ~(partial_conic ? 45'(second_y) : product_y);
    product_factor_complement <= ~(partial_conic ? {product_count, 1'b0} : {1'b0, product_count});
    product_low_fields_complement <= ~partial_low_fields;
    product_cubic_y_complement <= ~partial_cubic_y;
    product_conic <= partial_conic;
  end

  // second product, low and high halves: b' n (cubic) or 2 E n (conic), one product an axis, as
  // m f[5:0] and m f[11:6], the high half kept to the bits below 2^52 once shifted; and the conic
  // square term 2^14 (P2 - P0) - 2 E
  logic signed [40:0] multiplicand_x;
  logic signed [40:0] multiplicand_y;
  logic signed [44:0] carried_x;
  logic signed [44:0] carried_y;
  logic [11:0]        second_factor;
  logic [42:0]        square_x;
  logic [42:0]        square_y;

  assign multiplicand_x = ~product_multiplicand_x_complement;
  assign multiplicand_y = ~product_multiplicand_y_complement;
  assign carried_x = ~product_carried_x_complement;
  assign carried_y = ~product_carried_y_complement;
  assign second_factor = ~product_factor_complement;

  assign square_x = (43'(signed'(carried_x[25:0])) <<< 14) - (43'(multiplicand_x) <<< 1);
  assign square_y = (43'(signed'(carried_y[25:0])) <<< 14) - (43'(multiplicand_y) <<< 1);

  logic [46:0]  linear_low_x_complement;
  logic [46:0]  linear_low_y_complement;
  logic [45:0]  linear_high_x_complement;
  logic [45:0]  linear_high_y_complement;
  logic [44:0]  linear_term_x;
  logic [44:0]  linear_term_y;
  logic [107:0] linear_low_fields;
  logic [26:0]  linear_cubic_y;
  logic         linear_conic;

  always_ff @(posedge gated_clk) begin
    linear_low_x_complement <= ~(47'(multiplicand_x) * 47'(signed'({1'b0, second_factor[5:0]})));
    linear_low_y_complement <= ~(47'(multiplicand_y) * 47'(signed'({1'b0, second_factor[5:0]})));
    linear_high_x_complement <= ~(46'(multiplicand_x) * 46'(signed'({1'b0, second_factor[11:6]})));
    linear_high_y_complement <= ~(46'(multiplicand_y) * 46'(signed'({1'b0, second_factor[11:6]})));
    linear_term_x <= product_conic ? 45'(square_x) : carried_x;
    linear_term_y <= product_conic ? 45'(square_y) : carried_y;
    linear_low_fields <= ~product_low_fields_complement;
    linear_cubic_y <= ~product_cubic_y_complement;
    linear_conic <= product_conic;
  end

  // second product, the halves summed, and the entry in the layout of the kind, held as its
  // complement
  logic signed [46:0] linear_low_x;
  logic signed [46:0] linear_low_y;
  logic [45:0]        linear_high_x;
  logic [45:0]        linear_high_y;
  logic [51:0]        linear_x;
  logic [51:0]        linear_y;
  logic [10:0]        late_count;
  logic [107:0]       low_fields_complement;
  logic [201:0]       high_fields_complement;

  assign linear_low_x = ~linear_low_x_complement;
  assign linear_low_y = ~linear_low_y_complement;
  assign linear_high_x = ~linear_high_x_complement;
  assign linear_high_y = ~linear_high_y_complement;
  assign linear_x = 52'(linear_low_x) + {linear_high_x, 6'b0};
  assign linear_y = 52'(linear_low_y) + {linear_high_y, 6'b0};
  assign late_count = delayed_count(count_delay, LATENCY - 2);

  always_ff @(posedge gated_clk) begin
    low_fields_complement <= ~linear_low_fields;
    high_fields_complement[11:0] <= ~{linear_conic, late_count};
    if (linear_conic) begin
      high_fields_complement[201:12] <= ~{linear_term_y[42:0], linear_term_x[42:0], linear_y, linear_x};
    end else begin
      high_fields_complement[201:12] <= ~{1'b0, linear_cubic_y, linear_y[35:0], linear_x[35:0], linear_term_y,
                                          linear_term_x};
    end
  end

  assign out_entry = {6'b0, ~high_fields_complement, 4'b0, ~low_fields_complement};

endmodule
