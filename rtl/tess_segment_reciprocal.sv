module tess_segment_reciprocal (
  input  logic        clk,
  input  logic [13:0] divisor,
  output logic [31:0] quotient
);

  // 30 quotient bits below the leading one: 4 stages of a radix-4 and a radix-2 step, then 9 radix-4 stages
  localparam int STAGES = 13;
  localparam int OCTAL = 4;

  function automatic int produced_bits(input int stage);
    return (stage < OCTAL) ? 3 * (stage + 1) : 3 * OCTAL + 2 * (stage + 1 - OCTAL);
  endfunction

  logic [13:0] divisor_q [STAGES];
  logic [15:0] triple_q [STAGES];
  logic [13:0] remainder_q [STAGES];

  // floor(2^44 / d) = 2^30 + floor((2^14 - d) 2^30 / d) for d in (2^13, 2^14), and 2^31 for d = 2^13
  always_ff @(posedge clk) begin
    divisor_q[0] <= divisor;
    triple_q[0] <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
    remainder_q[0] <= 14'h3fff - divisor + 14'd1;
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_step
    localparam int RADIX_BITS = (s < OCTAL) ? 3 : 2;

    logic [15:0] multiple [4];
    logic [16:0] difference [4];
    logic [3:0]  fits;
    logic [3:0]  pick;
    logic [13:0] middle;
    logic [1:0]  pair;
    logic [13:0] remainder;
    logic [2:0]  digit;

    assign multiple[0] = '0;
    assign multiple[1] = {2'b0, divisor_q[s]};
    assign multiple[2] = {1'b0, divisor_q[s], 1'b0};
    assign multiple[3] = triple_q[s];

    // a radix-4 step: the differences fall with the multiple, so the digit is the last one that fits
    always_comb begin
      for (int j = 0; j < 4; j++) begin
        difference[j] = {1'b0, remainder_q[s], 2'b0} - {1'b0, multiple[j]};
        fits[j] = ~difference[j][16];
      end
      for (int j = 0; j < 4; j++) begin
        pick[j] = fits[j] & ((j == 3) ? 1'b1 : ~fits[(j + 1) % 4]);
      end
      middle = '0;
      pair = '0;
      for (int j = 0; j < 4; j++) begin
        middle = middle | ({14{pick[j]}} & difference[j][13:0]);
        pair = pair | ({2{pick[j]}} & 2'(j));
      end
    end

    // and in the first stages one radix-2 step after it
    if (s < OCTAL) begin : g_binary
      logic [14:0] last;

      assign last = {middle, 1'b0} - {1'b0, divisor_q[s]};
      assign remainder = last[14] ? {middle[12:0], 1'b0} : last[13:0];
      assign digit = {pair, ~last[14]};
    end else begin : g_quaternary
      assign remainder = middle;
      assign digit = {1'b0, pair};
    end

    // quotient bits so far, most significant first
    logic [produced_bits(s)-1:0] produced;

    if (s == 0) begin : g_first
      assign produced = digit[RADIX_BITS-1:0];
    end else begin : g_next
      assign produced = {g_step[s-1].g_carry.produced_q, digit[RADIX_BITS-1:0]};
    end

    if (s == STAGES - 1) begin : g_output
      always_ff @(posedge clk) begin
        quotient <= (divisor_q[s] == 14'h2000) ? 32'h8000_0000 : {2'b01, produced};
      end
    end else begin : g_carry
      logic [produced_bits(s)-1:0] produced_q;

      always_ff @(posedge clk) begin
        divisor_q[s+1] <= divisor_q[s];
        triple_q[s+1] <= triple_q[s];
        remainder_q[s+1] <= remainder;
        produced_q <= produced;
      end
    end
  end


endmodule
