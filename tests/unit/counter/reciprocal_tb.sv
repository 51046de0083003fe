module reciprocal_tb;

  logic        clk = 1'b0;
  logic [10:0] count = '0;
  logic [39:0] reciprocal;

  tess_coefficient_reciprocal dut (
    .clk        (clk),
    .count      (count),
    .reciprocal (reciprocal)
  );

  always #5 clk = ~clk;

  // every count from 1 to 1024, one a cycle; the result leaves 7 cycles later
  initial begin
    longint expected [int];
    int     errors = 0;
    int     checked = 0;
    for (int n = 1; n <= 1024; n++) begin
      expected[n] = (n == 1) ? 0 : ((64'd1 << 41) + longint'(n)) / longint'(2 * n);
    end
`ifdef FAULT_reference
    expected[700] = expected[700] + 1;
`endif
    for (int cycle = 0; cycle < 1024 + 7; cycle++) begin
      @(negedge clk);
      count = (cycle < 1024) ? 11'(cycle + 1) : '0;
      if (cycle >= 7) begin
        int n;
        n = cycle - 7 + 1;
        if (reciprocal !== expected[n][39:0]) begin
          if (errors < 10) begin
            $display("ERROR n %0d: reciprocal %h, expected %h", n, reciprocal, expected[n][39:0]);
          end
          errors++;
        end
        checked++;
      end
    end
    if (errors == 0 && checked == 1024) begin
      $display("PASS reciprocal: all %0d counts", checked);
    end else begin
      $display("FAIL reciprocal: %0d errors in %0d counts", errors, checked);
    end
    $finish;
  end

endmodule
