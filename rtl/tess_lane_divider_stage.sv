module tess_lane_divider_stage #(
  parameter int STEPS = 3
) (
  input  logic [35:0]      in_sum,
  input  logic [35:0]      in_carry,
  input  logic [32:0]      divisor,
  input  logic [STEPS-1:0] dividend_bits,
  input  logic [3:0]       in_estimate,
  output logic [35:0]      out_sum,
  output logic [35:0]      out_carry,
  output logic [3:0]       out_estimate,
  output logic [STEPS-1:0] plus,
  output logic [STEPS-1:0] minus
);

  // the top four bits of the next residual for one choice of digit, from bits 34 to 30 of its inputs
  function automatic logic [3:0] lookahead(input logic [4:0] sum, input logic [4:0] carry,
                                           input logic [4:0] subtrahend);
    logic [3:0] top_sum;
    logic [3:0] top_carry;
    top_sum = sum[4:1] ^ carry[4:1] ^ subtrahend[4:1];
    top_carry = (sum[3:0] & carry[3:0]) | (sum[3:0] & subtrahend[3:0]) | (carry[3:0] & subtrahend[3:0]);
    return top_sum + top_carry;
  endfunction

  // radix-2 srt on a carry-save residual, divisor normalized to [2^32, 2^33). The estimate of each
  // step is chosen among three precomputed ones, so only the digit select is on the step chain, and
  // the estimate of the first step comes in with the residual.
  always_comb begin
    logic [35:0] sum;
    logic [35:0] carry;
    logic [3:0]  estimate;
    sum = in_sum;
    carry = in_carry;
    estimate = in_estimate;
    for (int i = STEPS - 1; i >= 0; i--) begin
      logic [35:0] shifted_sum;
      logic [35:0] shifted_carry;
      logic [35:0] subtrahend;
      logic [3:0]  if_plus;
      logic [3:0]  if_zero;
      logic [3:0]  if_minus;
      shifted_sum = {sum[34:0], dividend_bits[i]};
      shifted_carry = {carry[34:0], 1'b0};

      // the top four bits of each row bound the residual within two units of 2^32
      plus[i] = ~estimate[3];
      minus[i] = estimate[3] & (estimate != 4'b1111);

      if_plus = lookahead(shifted_sum[34:30], shifted_carry[34:30], ~{2'b00, divisor[32:30]});
      if_zero = lookahead(shifted_sum[34:30], shifted_carry[34:30], 5'b00000);
      if_minus = lookahead(shifted_sum[34:30], shifted_carry[34:30], {2'b00, divisor[32:30]});
      estimate = plus[i] ? if_plus : (minus[i] ? if_minus : if_zero);

      subtrahend = '0;
      if (plus[i]) begin
        subtrahend = ~36'(divisor);
      end
      if (minus[i]) begin
        subtrahend = 36'(divisor);
      end
      sum = shifted_sum ^ shifted_carry ^ subtrahend;
      carry = {(shifted_sum[34:0] & shifted_carry[34:0]) | (shifted_sum[34:0] & subtrahend[34:0])
               | (shifted_carry[34:0] & subtrahend[34:0]), plus[i]};
    end
    out_sum = sum;
    out_carry = carry;
    out_estimate = estimate;
  end

endmodule
