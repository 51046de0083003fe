module tess_float_sum (
  input  logic              zero_in,
  input  logic [16:0]       leading,
  input  logic [16:0]       trailing,
  input  logic              sticky,
  input  logic signed [9:0] exponent_in,
  output logic              zero,
  output logic [15:0]       mantissa,
  output logic signed [9:0] exponent
);

  logic [17:0] total;
  logic [17:0] half_up;
  logic [17:0] quarter_up;
  logic        quarter;

  assign total = {1'b0, leading} + {1'b0, trailing} + 18'(sticky);
  assign half_up = total + 18'd1;
  assign quarter_up = total + 18'd3;

  // 2^17 - 1 would round to 2^16 at half scale, so it takes the quarter scale
  assign quarter = total[17] | (&total[16:0]);
  assign zero = zero_in;

  always_comb begin
    if (quarter) begin
      mantissa = quarter_up[17:2];
      exponent = exponent_in + 10'sd2;
    end else if (total[16]) begin
      mantissa = half_up[16:1];
      exponent = exponent_in + 10'sd1;
    end else begin
      mantissa = total[15:0];
      exponent = exponent_in;
    end
  end

endmodule
