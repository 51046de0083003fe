module tess_float_round #(
  parameter int WIDTH = 32
) (
  input  logic              zero_in,
  input  logic [WIDTH-1:0]  value,
  input  logic signed [9:0] value_exponent,
  input  logic              sticky_in,
  output logic              zero,
  output logic [15:0]       mantissa,
  output logic signed [9:0] exponent
);

  logic        high;
  logic [15:0] top;
  logic        sticky;
  logic [16:0] rounded;

  assign high = value[WIDTH-1];
  assign top = high ? value[WIDTH-1 -: 16] : value[WIDTH-2 -: 16];
  assign sticky = sticky_in | (high ? |value[WIDTH-17:0] : |value[WIDTH-18:0]);
  assign rounded = {1'b0, top} + 17'(sticky);
  assign zero = zero_in;

  always_comb begin
    if (rounded[16]) begin
      mantissa = 16'h8000;
      exponent = value_exponent + (high ? 10'(WIDTH - 15) : 10'(WIDTH - 16));
    end else begin
      mantissa = rounded[15:0];
      exponent = value_exponent + (high ? 10'(WIDTH - 16) : 10'(WIDTH - 17));
    end
  end

endmodule
