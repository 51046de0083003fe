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

  logic [16:0] total;
  logic [16:0] half_up;

  // both mantissas are at most 0xFFFF and a shifted one at most 0x7FFF, so the sum stays
  // below 2^17 - 1 and the rounding at half scale never carries out of 16 bits
  assign total = leading + trailing + 17'(sticky);
  assign half_up = total + 17'd1;
  assign zero = zero_in;

  always_comb begin
    if (total[16]) begin
      mantissa = half_up[16:1];
      exponent = exponent_in + 10'sd1;
    end else begin
      mantissa = total[15:0];
      exponent = exponent_in;
    end
  end

endmodule
