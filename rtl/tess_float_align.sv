module tess_float_align (
  input  logic              zero_a,
  input  logic [31:0]       product_a,
  input  logic signed [9:0] exponent_a,
  input  logic              zero_b,
  input  logic [31:0]       product_b,
  input  logic signed [9:0] exponent_b,
  output logic              zero,
  output logic [16:0]       leading,
  output logic [16:0]       trailing,
  output logic              sticky,
  output logic signed [9:0] exponent
);

  logic [16:0]       mantissa_a;
  logic [16:0]       mantissa_b;
  logic signed [9:0] scale_a;
  logic signed [9:0] scale_b;
  logic signed [9:0] difference;
  logic              a_large;
  logic [9:0]        distance;
  logic [4:0]        shift;
  logic [16:0]       other;
  logic [34:0]       shifted;

  // products lie in [2^30, 2^32); a rounded mantissa may reach 2^16
  assign mantissa_a = (product_a[31] ? {1'b0, product_a[31:16]} : {1'b0, product_a[30:15]})
                    + 17'(product_a[31] ? |product_a[15:0] : |product_a[14:0]);
  assign mantissa_b = (product_b[31] ? {1'b0, product_b[31:16]} : {1'b0, product_b[30:15]})
                    + 17'(product_b[31] ? |product_b[15:0] : |product_b[14:0]);
  assign scale_a = exponent_a + (product_a[31] ? 10'sd16 : 10'sd15);
  assign scale_b = exponent_b + (product_b[31] ? 10'sd16 : 10'sd15);
  assign difference = scale_a - scale_b;

  assign a_large = zero_b | (~zero_a & ~difference[9]);
  assign distance = a_large ? difference : -difference;
  assign shift = (distance > 10'd17) ? 5'd18 : distance[4:0];

  assign zero = zero_a & zero_b;
  assign leading = a_large ? (zero_a ? '0 : mantissa_a) : mantissa_b;
  assign other = a_large ? (zero_b ? '0 : mantissa_b) : (zero_a ? '0 : mantissa_a);
  assign exponent = a_large ? scale_a : scale_b;
  assign shifted = {other, 18'b0} >> shift;
  assign trailing = shifted[34:18];
  assign sticky = |shifted[17:0];

endmodule
