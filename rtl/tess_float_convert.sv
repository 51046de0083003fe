module tess_float_convert #(
  parameter int WIDTH = 26
) (
  input  logic [WIDTH-1:0]         magnitude,
  input  logic [$clog2(WIDTH)-1:0] lead,
  output logic                     zero,
  output logic [15:0]              mantissa,
  output logic                     round_up,
  output logic signed [9:0]        exponent
);

  logic [WIDTH-1:0] normalized;
  logic [15:0]      top;
  logic             sticky;

  assign normalized = magnitude << (WIDTH - 1 - lead);
  assign top = normalized[WIDTH-1 -: 16];
  assign sticky = |normalized[WIDTH-17:0];
  assign zero = ~|magnitude;

  // rounding 0xffff up would need a 17th bit, so carry it into the exponent here
  always_comb begin
    if (&top && sticky) begin
      mantissa = 16'h8000;
      round_up = 1'b0;
      exponent = 10'(lead) - 10'sd14;
    end else begin
      mantissa = top;
      round_up = sticky;
      exponent = 10'(lead) - 10'sd15;
    end
  end

endmodule
