module tail_tb;

  logic [15:0]       mantissa;
  logic signed [9:0] exponent;
  logic [22:0]       low;
  logic [19:0]       rise;
  logic [5:0]        offset;
  logic [11:0]       estimate;
  logic              zero;
  logic              over;
  logic [20:0]       ceiling;
  logic              short;
  logic              short_next;
  logic [10:0]       lowest;
  logic [10:0]       middle;
  logic [10:0]       highest;

  tess_segment_root_table u_table (
    .mantissa (mantissa),
    .exponent (exponent),
    .low      (low),
    .rise     (rise),
    .offset   (offset)
  );

  tess_segment_root u_root (
    .low            (low),
    .rise           (rise),
    .offset         (offset),
    .zero_in        (1'b0),
    .value          ({1'b0, mantissa}),
    .sticky         (1'b0),
    .value_exponent (exponent),
    .estimate       (estimate),
    .zero           (zero),
    .over           (over),
    .ceiling        (ceiling)
  );

  tess_segment_limit u_limit (
    .estimate   (estimate),
    .ceiling    (ceiling),
    .clamp      (11'd1024),
    .short      (short),
    .short_next (short_next),
    .lowest     (lowest),
    .middle     (middle),
    .highest    (highest)
  );

  // with the clamp at 1024: n = 1024 for y > 2^20, else max(1, ceil(sqrt(y))), for y = m 2^e
  initial begin
    int errors = 0;
    int checked = 0;
    for (int e = -40; e <= 8; e++) begin
      for (int m = 32768; m < 65536; m++) begin
        longint whole;
        longint root;
        int     expected;
        int     count;
        mantissa = 16'(m);
        exponent = 10'(e);
        #1;
        whole = (e >= 0) ? longint'(m) << e : (longint'(m) + (64'd1 << -e) - 1) >> -e;
        root = longint'($sqrt(real'(whole)));
        while (root * root > whole) root--;
        while ((root + 1) * (root + 1) <= whole) root++;
        if (root * root != whole) root++;
        expected = (whole > (64'd1 << 20)) ? 1024 : ((root == 0) ? 1 : int'(root));
`ifdef FAULT_reference
        if (m == 50000 && e == -3) expected = expected + 1;
`endif
        count = over ? 1024 : (short_next ? highest : (short ? middle : lowest));
        if (count != expected) begin
          if (errors < 10) begin
            $display("ERROR m %h e %0d: count %0d, expected %0d", m, e, count, expected);
          end
          errors++;
        end
        checked++;
      end
    end
    if (errors == 0) begin
      $display("PASS tail: %0d mantissa and exponent pairs", checked);
    end else begin
      $display("FAIL tail: %0d errors in %0d", errors, checked);
    end
    $finish;
  end

endmodule
