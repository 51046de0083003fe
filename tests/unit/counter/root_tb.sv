module root_tb;

  logic [15:0]       mantissa;
  logic signed [9:0] exponent;
  logic [19:0]       base;
  logic [11:0]       slope;
  logic [8:0]        offset;
  logic signed [9:0] root_exponent;
  logic [16:0]       estimate;
  logic              short;

  tess_float_root_lookup u_lookup (
    .mantissa    (mantissa),
    .exponent_in (exponent),
    .base        (base),
    .slope       (slope),
    .offset      (offset),
    .exponent    (root_exponent)
  );

  tess_float_root_estimate u_estimate (
    .base     (base),
    .slope    (slope),
    .offset   (offset),
    .estimate (estimate)
  );

  tess_float_root_check u_check (
    .estimate (estimate),
    .mantissa (mantissa),
    .odd      (exponent[0]),
    .short    (short)
  );

  // the smallest F at or above sqrt(m 2^e) is ceil(sqrt(R)) 2^((e - 15) >> 1), R = m 2^16 or m 2^15
  initial begin
    int errors = 0;
    int checked = 0;
    for (int odd = 0; odd < 2; odd++) begin
      for (int m = 32768; m < 65536; m++) begin
        longint radicand;
        longint root;
        longint expected;
        mantissa = 16'(m);
        exponent = odd ? 10'sd1 : 10'sd0;
        #1;
        radicand = longint'(m) << (odd ? 15 : 16);
        root = longint'($sqrt(real'(radicand)));
        while (root * root > radicand) root--;
        while ((root + 1) * (root + 1) <= radicand) root++;
        expected = (root * root == radicand) ? root : root + 1;
`ifdef FAULT_reference
        if (m == 40000 && odd == 1) expected = expected + 1;
`endif
        if (longint'(estimate) + longint'(short) != expected || root_exponent != (odd ? -10'sd7 : -10'sd8)) begin
          if (errors < 10) begin
            $display("ERROR m %h odd %0d: root %0d, expected %0d", m, odd, estimate + short, expected);
          end
          errors++;
        end
        checked++;
      end
    end
    if (errors == 0) begin
      $display("PASS root: all %0d mantissas of both exponent parities", checked);
    end else begin
      $display("FAIL root: %0d errors in %0d", errors, checked);
    end
    $finish;
  end

endmodule
