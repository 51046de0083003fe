module tess_float_align (
  input  logic              zero_a,
  input  logic [17:0]       product_a,
  input  logic signed [9:0] exponent_a,
  input  logic              zero_b,
  input  logic [17:0]       product_b,
  input  logic signed [9:0] exponent_b,
  input  logic signed [9:0] exponent_difference,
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

  // a product in [2^30, 2^32) arrives as its bits 31 to 15 and the OR of bits 14 to 0;
  // a rounded mantissa may reach 2^16
  assign mantissa_a = (product_a[17] ? {1'b0, product_a[17:2]} : {1'b0, product_a[16:1]})
                    + 17'(product_a[17] ? |product_a[1:0] : product_a[0]);
  assign mantissa_b = (product_b[17] ? {1'b0, product_b[17:2]} : {1'b0, product_b[16:1]})
                    + 17'(product_b[17] ? |product_b[1:0] : product_b[0]);
  assign scale_a = exponent_a + (product_a[17] ? 10'sd16 : 10'sd15);
  assign scale_b = exponent_b + (product_b[17] ? 10'sd16 : 10'sd15);

  // exponent_a - exponent_b comes in separately, so that it can be registered a stage early
  assign difference = exponent_difference + 10'(product_a[17]) - 10'(product_b[17]);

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
