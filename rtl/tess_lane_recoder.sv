module tess_lane_recoder #(
  parameter int BITS = 33,
  parameter int DIGITS = (BITS + 1) / 2
) (
  input  logic [BITS-1:0]        multiplier,
  output logic [DIGITS-1:0][2:0] digits
);

  // radix-4 booth digits of a signed multiplier as {minus, two, one}
  logic [2*DIGITS:0] extended;

  always_comb begin
    extended[0] = 1'b0;
    for (int j = 0; j < 2 * DIGITS; j++) begin
      extended[j+1] = multiplier[(j < BITS) ? j : BITS - 1];
    end
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0] bits;
      bits = extended[2*i +: 3];
      digits[i][0] = bits[1] ^ bits[0];
      digits[i][1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      digits[i][2] = bits[2];
    end
  end

endmodule
