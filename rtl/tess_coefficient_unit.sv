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

  localparam int LATENCY = 7;

  // the curve buffer reads the record a second time to land here five cycles after its count,
  // which leaves two stages for the products by n
  localparam int RECORD_LEAD = 5;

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

  record_aligned : assert property (@(posedge clk) disable iff (rst) in_valid == valid[RECORD_LEAD-1]);

  // gate checks
  // the gate is shut while the unit is idle with gating on, and open while forced. The gated clock
  // is sampled on the falling edge of clk, where one that rose on the edge before is still high
  gate_stopped : assert property (@(negedge clk) !scan_en && !gate_force && !count_valid && valid == '0 |=> !gated_clk);
  gate_running : assert property (@(negedge clk) gate_force |=> gated_clk);

  // n^2 ready beside the count when the record lands
  logic [10:0] counts [RECORD_LEAD+1];
  logic [20:0] square;

  always_ff @(posedge gated_clk) begin
    counts[0] <= count;
    for (int i = 1; i <= RECORD_LEAD; i++) begin
      counts[i] <= counts[i-1];
    end
    square <= counts[RECORD_LEAD-2] * counts[RECORD_LEAD-2];
  end

  // record fields
  logic signed [23:0] x [4];
  logic signed [23:0] y [4];
  logic [15:0]        w;
  logic               conic;
  logic [10:0]        n;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x[i] = in_record[48*i +: 24];
      y[i] = in_record[48*i+24 +: 24];
    end
  end

  assign w = in_record[REC_W_LSB +: 16];
  assign conic = in_record[REC_KIND];
  assign n = counts[RECORD_LEAD-1];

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

  // first stage: c' n^2 (cubic) or E = w (P1 - P0) (conic) in one product per axis
  logic signed [24:0] slope_x;
  logic signed [24:0] slope_y;
  logic [20:0]        first_factor;

  assign slope_x = 25'(x[1]) - 25'(x[0]);
  assign slope_y = 25'(y[1]) - 25'(y[0]);
  assign first_factor = conic ? 21'(w) : square;

  logic signed [44:0] product_x;
  logic signed [44:0] product_y;

  assign product_x = 45'(signed'(slope_x)) * 45'(signed'({1'b0, first_factor}));
  assign product_y = 45'(signed'(slope_y)) * 45'(signed'({1'b0, first_factor}));

  logic signed [44:0] early_product_x;
  logic signed [44:0] early_product_y;
  logic signed [25:0] early_second_x;
  logic signed [25:0] early_second_y;
  logic signed [26:0] early_cubic_x;
  logic signed [26:0] early_cubic_y;
  logic signed [26:0] early_weight_count;
  logic signed [16:0] early_weight;
  logic [47:0]        early_start;
  logic [15:0]        early_tag;
  logic               early_conic;
  logic signed [40:0] early_multiplicand_x;
  logic signed [40:0] early_multiplicand_y;
  logic [11:0]        early_factor;

  always_ff @(posedge gated_clk) begin
    early_product_x <= product_x;
    early_product_y <= product_y;
    early_second_x <= conic ? 26'(x[2]) - 26'(x[0]) : cubic_b(x[0], x[1], x[2]);
    early_second_y <= conic ? 26'(y[2]) - 26'(y[0]) : cubic_b(y[0], y[1], y[2]);
    early_cubic_x <= cubic_a(x[0], x[1], x[2], x[3]);
    early_cubic_y <= cubic_a(y[0], y[1], y[2], y[3]);
    early_weight_count <= 27'(w * n) - 27'({n, 14'b0});
    early_weight <= 17'd16384 - {1'b0, w};
    early_start <= {y[0], x[0]};
    early_tag <= in_record[REC_TAG_LSB +: 16];
    early_conic <= conic;
    early_multiplicand_x <= conic ? product_x[40:0] : 41'(cubic_b(x[0], x[1], x[2]));
    early_multiplicand_y <= conic ? product_y[40:0] : 41'(cubic_b(y[0], y[1], y[2]));
    early_factor <= conic ? {n, 1'b0} : {1'b0, n};
  end

  // second stage: b' n (cubic) or 2 E n (conic) in one product per axis, and the conic square
  // term 2^14 (P2 - P0) - 2 E
  // the multiplicand and factor of this stage are chosen by kind in the stage before, so that
  // no select lies ahead of the product
  logic [10:0] late_count;

  assign late_count = counts[RECORD_LEAD];

  logic [51:0] linear_x;
  logic [51:0] linear_y;
  logic [42:0] square_x;
  logic [42:0] square_y;

  assign linear_x = 52'(early_multiplicand_x) * 52'(signed'({1'b0, early_factor}));
  assign linear_y = 52'(early_multiplicand_y) * 52'(signed'({1'b0, early_factor}));
  assign square_x = (43'(early_second_x) <<< 14) - (43'(signed'(early_product_x[40:0])) <<< 1);
  assign square_y = (43'(early_second_y) <<< 14) - (43'(signed'(early_product_y[40:0])) <<< 1);

  // entry, in the layout of the kind
  logic [107:0] low_fields;
  logic [201:0] high_fields;

  always_ff @(posedge gated_clk) begin
    low_fields[63:0] <= {early_tag, early_start};
    low_fields[107:91] <= early_conic ? early_weight : 17'(0);
    high_fields[11:0] <= {early_conic, late_count};
    if (early_conic) begin
      low_fields[90:64] <= early_weight_count;
      high_fields[201:12] <= {square_y, square_x, linear_y, linear_x};
    end else begin
      low_fields[90:64] <= early_cubic_x;
      high_fields[201:12] <= {1'b0, early_cubic_y, linear_y[35:0], linear_x[35:0], early_product_y,
                              early_product_x};
    end
  end

  assign out_entry = {6'b0, high_fields, 4'b0, low_fields};

endmodule
