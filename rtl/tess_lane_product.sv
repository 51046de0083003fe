module tess_lane_product #(
  parameter int MULTIPLICAND_BITS = 33,
  parameter int DIGITS = 17,
  parameter int WIDTH = 66,
  parameter int LEFT = 3
) (
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [DIGITS-1:0][2:0]       digits,
  input  logic [WIDTH-1:0]             addend,
  output logic [WIDTH-1:0]             partial [LEFT]
);

  // the partial rows add up to addend + multiplicand * multiplier modulo 2^WIDTH, the multiplier as booth digits
  localparam int ROWS = DIGITS + 2;
  localparam int A = MULTIPLICAND_BITS;

  // every row has its top bit inverted, so a constant takes out 2^(A + 2i) for each
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (A + 2 * i));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [WIDTH-1:0]    rows [ROWS];
  logic [WIDTH-1:0]    corrections;

  // radix-4 booth rows
  always_comb begin
    corrections = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [A:0] chosen;
      chosen = '0;
      if (digits[i][0]) begin
        chosen = {multiplicand[A-1], multiplicand};
      end
      if (digits[i][1]) begin
        chosen = {multiplicand, 1'b0};
      end
      chosen = chosen ^ {(A + 1){digits[i][2]}};
      rows[i] = WIDTH'({~chosen[A], chosen[A-1:0]}) << (2 * i);
      corrections[2*i] = digits[i][2];
    end
    rows[DIGITS] = corrections + SIGN_CONSTANT;
    rows[DIGITS+1] = addend;
  end

  tess_lane_carry_save #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS),
    .LEFT  (LEFT)
  ) u_carry_save (
    .rows  (rows),
    .left  (partial)
  );

endmodule
