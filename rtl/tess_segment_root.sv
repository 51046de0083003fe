module tess_segment_root (
  input  logic [22:0]       low,
  input  logic [19:0]       rise,
  input  logic [5:0]        offset,
  input  logic              zero_in,
  input  logic [16:0]       value,
  input  logic              sticky,
  input  logic signed [9:0] value_exponent,
  output logic [11:0]       estimate,
  output logic              zero,
  output logic              over,
  output logic [20:0]       ceiling
);

  logic [25:0]       step;
  logic [22:0]       scaled;
  logic [15:0]       mantissa;
  logic signed [9:0] exponent;
  logic [9:0]        drop;
  logic [4:0]        drop_limited;
  logic [31:0]       lowered;

  // the root of y rounded down, at most 2 below the answer
  assign step = rise * offset;
  assign scaled = low + 23'(step[25:10]);
  assign estimate = 12'(scaled[22:12]);

  // y rounded up to F; y > 1024 exactly when y is above 2^20
  tess_float_round #(
    .WIDTH (18)
  ) u_round (
    .zero_in        (zero_in),
    .value          ({value, 1'b0}),
    .value_exponent (value_exponent - 10'sd1),
    .sticky_in      (sticky),
    .zero           (),
    .mantissa       (mantissa),
    .exponent       (exponent)
  );

  assign zero = zero_in;
  assign over = ~zero_in & ((exponent > 10'sd5) | ((exponent == 10'sd5) & (mantissa != 16'h8000)));

  // y rounded up to an integer, which the square of the answer must reach
  assign drop = -exponent;
  assign drop_limited = (drop > 10'd17) ? 5'd17 : drop[4:0];
  assign lowered = {mantissa, 16'b0} >> drop_limited;

  always_comb begin
    if (~exponent[9]) begin
      ceiling = 21'(mantissa) << ((exponent > 10'sd5) ? 3'd5 : exponent[2:0]);
    end else begin
      ceiling = 21'(lowered[31:16]) + 21'(|lowered[15:0]);
    end
  end

endmodule
