module tess_float_root_estimate (
  input  logic [19:0] base,
  input  logic [11:0] slope,
  input  logic [8:0]  offset,
  output logic [16:0] estimate
);

  logic [20:0] rise;
  logic [20:0] scaled;

  // within one unit of the root of the radicand, so the root is the estimate or one above it
  assign rise = slope * offset;
  assign scaled = {1'b0, base} + {9'b0, rise[20:9]};
  assign estimate = scaled[20:4];

endmodule
