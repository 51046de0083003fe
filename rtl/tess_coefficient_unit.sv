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
  // when the last two stages form the coefficients beside the reciprocal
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

  logic signed [23:0] x [4];
  logic signed [23:0] y [4];
  logic [15:0]        w;
  logic               conic;
  logic [15:0]        tag;
  logic [23:0]        middle_x;
  logic [23:0]        middle_y;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      x[i] = in_record[48*i +: 24];
      y[i] = in_record[48*i+24 +: 24];
    end
  end

  assign w = in_record[REC_W_LSB +: 16];
  assign conic = in_record[REC_KIND];
  assign tag = in_record[REC_TAG_LSB +: 16];
  assign middle_x = {~x[1][23], x[1][22:0]};
  assign middle_y = {~y[1][23], y[1][22:0]};

  // next to last stage: cubic coefficients, and w P1 in byte products with P1 offset to unsigned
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

  logic [47:0]  late_start;
  logic [47:0]  late_end;
  logic [15:0]  late_tag;
  logic         late_conic;
  logic [155:0] late_cubic;
  logic [23:0]  late_part_x [3];
  logic [23:0]  late_part_y [3];
  logic [15:0]  late_w;

  always_ff @(posedge gated_clk) begin
    late_start <= {y[0], x[0]};
    late_end <= conic ? {y[2], x[2]} : {y[3], x[3]};
    late_tag <= tag;
    late_conic <= conic;
    late_cubic <= {25'(y[1]) - 25'(y[0]), 25'(x[1]) - 25'(x[0]),
                   cubic_b(y[0], y[1], y[2]), cubic_b(x[0], x[1], x[2]),
                   cubic_a(y[0], y[1], y[2], y[3]), cubic_a(x[0], x[1], x[2], x[3])};
    for (int i = 0; i < 3; i++) begin
      late_part_x[i] <= w * middle_x[8*i +: 8];
      late_part_y[i] <= w * middle_y[8*i +: 8];
    end
    late_w <= w;
  end

  // last stage: conic h = w P1 - P0 2^14, with 2^23 w taken back out of the byte products
  logic [40:0] conic_h_x;
  logic [40:0] conic_h_y;
  logic [16:0] weight_offset;

  assign conic_h_x = (41'(late_part_x[2]) << 16) + (41'(late_part_x[1]) << 8) + 41'(late_part_x[0])
                   - (41'(late_w) << 23) - (41'(signed'(late_start[23:0])) << 14);
  assign conic_h_y = (41'(late_part_y[2]) << 16) + (41'(late_part_y[1]) << 8) + 41'(late_part_y[0])
                   - (41'(late_w) << 23) - (41'(signed'(late_start[47:24])) << 14);
  assign weight_offset = {1'b0, late_w} - 17'd16384;

  logic [155:0] coefficients;
  logic         kind;
  logic [111:0] ends;
  logic [10:0]  counts [LATENCY];
  logic [39:0]  reciprocal;

  always_ff @(posedge gated_clk) begin
    coefficients <= late_conic ? {57'b0, weight_offset, conic_h_y, conic_h_x} : late_cubic;
    kind <= late_conic;
    ends <= {late_tag, late_end, late_start};
  end

  // from the count on: n beside the record, and the reciprocal
  always_ff @(posedge gated_clk) begin
    counts[0] <= count;
    for (int i = 1; i < LATENCY; i++) begin
      counts[i] <= counts[i-1];
    end
  end

  tess_coefficient_reciprocal u_reciprocal (
    .clk        (gated_clk),
    .count      (count),
    .reciprocal (reciprocal)
  );

  assign out_entry = {coefficients, reciprocal, kind, counts[LATENCY-1], ends};

endmodule
