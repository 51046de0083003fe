module segment_reciprocal_tb;

  localparam int LATENCY = 14;

  logic        clk = 1'b0;
  logic [13:0] divisor = '0;
  logic [31:0] quotient;

  tess_segment_reciprocal dut (
    .clk      (clk),
    .divisor  (divisor),
    .quotient (quotient)
  );

  always #5 clk = ~clk;

  // every divisor from 2^13 to 2^14 - 1, one a cycle, against floor(2^44 / d)
  initial begin
    int errors = 0;
    int checked = 0;
    for (int cycle = 0; cycle < 8192 + LATENCY; cycle++) begin
      @(negedge clk);
      divisor = (cycle < 8192) ? 14'(8192 + cycle) : 14'h2000;
      if (cycle >= LATENCY) begin
        longint d;
        longint expected;
        d = 8192 + cycle - LATENCY;
        expected = (64'd1 << 44) / d;
`ifdef FAULT_reference
        if (d == 12345) expected = expected + 1;
`endif
        checked++;
        if (longint'(quotient) != expected) begin
          if (errors < 10) $display("divisor %0d: quotient %0d, expected %0d", d, quotient, expected);
          errors++;
        end
      end
    end
    if (errors == 0) $display("PASS segment reciprocal: all %0d divisors", checked);
    else $display("FAIL segment reciprocal: %0d of %0d divisors", errors, checked);
    $finish;
  end

endmodule
