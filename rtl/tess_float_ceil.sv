module tess_float_ceil #(
  parameter int IN = 30,
  parameter int OUT = 16,
  parameter int SHORTEST = 1
) (
  input  logic [IN-1:0]     value,
  output logic              zero,
  output logic [OUT-1:0]    mantissa,
  output logic signed [7:0] shift,
  output logic              carry
);

  localparam int WIDE = (IN > OUT) ? IN : OUT;
  localparam int LENGTH_BITS = $clog2(IN + 1);

  logic [LENGTH_BITS-1:0] length;

  // a non-zero value is at least SHORTEST bits long, so its leading one is looked for from there
  always_comb begin
    length = '0;
    for (int i = SHORTEST - 1; i < IN; i++) begin
      if (value[i]) begin
        length = LENGTH_BITS'(i + 1);
      end
    end
  end

  // leading one to the top, then the kept bits rounded up by the OR of the rest
  logic [WIDE-1:0] aligned;
  logic [OUT-1:0]  kept;
  logic            sticky;
  logic [OUT:0]    rounded;

  localparam int SPREAD = IN - SHORTEST;
  localparam int OFFSET_BITS = (SPREAD > 0) ? $clog2(SPREAD + 1) : 1;

  logic [OFFSET_BITS-1:0] offset;

  assign offset = OFFSET_BITS'(IN - int'(length));
  assign aligned = (WIDE'(value) << (WIDE - IN)) << offset;
  assign kept = aligned[WIDE-1 -: OUT];

  if (WIDE > OUT) begin : g_sticky
    assign sticky = |aligned[WIDE-OUT-1:0];
  end else begin : g_exact
    assign sticky = 1'b0;
  end

  assign rounded = {1'b0, kept} + (OUT + 1)'(sticky);
  assign zero = (length == '0);
  assign mantissa = rounded[OUT] ? {1'b1, {(OUT - 1){1'b0}}} : rounded[OUT-1:0];
  // the rounding carry comes late, so it is kept apart from the shift
  assign shift = 8'(signed'({1'b0, length})) - 8'(OUT);
  assign carry = rounded[OUT];

endmodule
