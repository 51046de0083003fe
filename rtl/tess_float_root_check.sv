module tess_float_root_check (
  input  logic [16:0] estimate,
  input  logic [15:0] mantissa,
  input  logic        odd,
  output logic        short
);

  logic [19:0] square;
  logic [19:0] radicand;
  logic [19:0] difference;

  // the estimate is within one of the root, so |R - g^2| < 2^18 and 20 low bits give the sign
  assign square = estimate * estimate;
  assign radicand = odd ? {mantissa[4:0], 15'b0} : {mantissa[3:0], 16'b0};
  assign difference = radicand - square;
  assign short = ~difference[19] & (difference != '0);

endmodule
