module tess_lane_divider_stage #(
  parameter int STEPS = 3,
  parameter int DIVISOR_BITS = 36
) (
  input  logic [DIVISOR_BITS+2:0] in_sum,
  input  logic [DIVISOR_BITS+2:0] in_carry,
  input  logic [DIVISOR_BITS-1:0] divisor,
  input  logic [STEPS-1:0]        dividend_bits,
  input  logic [3:0]              in_estimate,
  output logic [DIVISOR_BITS+2:0] out_sum,
  output logic [DIVISOR_BITS+2:0] out_carry,
  output logic [3:0]              out_estimate,
  output logic [STEPS-1:0]        plus,
  output logic [STEPS-1:0]        minus
);

  localparam int W = DIVISOR_BITS;
  localparam int R = DIVISOR_BITS + 3;

  // the top four bits of the next residual for one choice of digit, from bits W+1 to W-3 of its inputs
  function automatic logic [3:0] lookahead(input logic [4:0] sum, input logic [4:0] carry,
                                           input logic [4:0] subtrahend);
    logic [3:0] top_sum;
    logic [3:0] top_carry;
    top_sum = sum[4:1] ^ carry[4:1] ^ subtrahend[4:1];
    top_carry = (sum[3:0] & carry[3:0]) | (sum[3:0] & subtrahend[3:0]) | (carry[3:0] & subtrahend[3:0]);
    return top_sum + top_carry;
  endfunction

  // radix-2 srt on a carry-save residual, divisor normalized to [2^(W-1), 2^W). The estimate of each
  // step is chosen among three precomputed ones, so only the digit select is on the step chain, and
  // the estimate of the first step comes in with the residual.
  always_comb begin
    logic [R-1:0] sum;
    logic [R-1:0] carry;
    logic [3:0]   estimate;
    sum = in_sum;
    carry = in_carry;
    estimate = in_estimate;
    for (int i = STEPS - 1; i >= 0; i--) begin
      logic [R-1:0] shifted_sum;
      logic [R-1:0] shifted_carry;
      logic [R-1:0] subtrahend;
      logic [3:0]   if_plus;
      logic [3:0]   if_zero;
      logic [3:0]   if_minus;
      shifted_sum = {sum[R-2:0], dividend_bits[i]};
      shifted_carry = {carry[R-2:0], 1'b0};

      // the top four bits of each row bound the residual within two units of 2^(W-1)
      plus[i] = ~estimate[3];
      minus[i] = estimate[3] & (estimate != 4'b1111);

      if_plus = lookahead(shifted_sum[W+1:W-3], shifted_carry[W+1:W-3], ~{2'b00, divisor[W-1:W-3]});
      if_zero = lookahead(shifted_sum[W+1:W-3], shifted_carry[W+1:W-3], 5'b00000);
      if_minus = lookahead(shifted_sum[W+1:W-3], shifted_carry[W+1:W-3], {2'b00, divisor[W-1:W-3]});
      estimate = plus[i] ? if_plus : (minus[i] ? if_minus : if_zero);

      subtrahend = '0;
      if (plus[i]) begin
        subtrahend = ~R'(divisor);
      end
      if (minus[i]) begin
        subtrahend = R'(divisor);
      end
      sum = shifted_sum ^ shifted_carry ^ subtrahend;
      carry = {(shifted_sum[R-2:0] & shifted_carry[R-2:0]) | (shifted_sum[R-2:0] & subtrahend[R-2:0])
               | (shifted_carry[R-2:0] & subtrahend[R-2:0]), plus[i]};
    end
    out_sum = sum;
    out_carry = carry;
    out_estimate = estimate;
  end

endmodule
