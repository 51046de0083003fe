module clock_precision;

  real period_ns = 0.689655;
  realtime period;
  logic clk = 0;
  int unsigned edges = 0;

  always @(posedge clk) begin
    edges = edges + 1;
  end

  initial begin
    period = period_ns * 1ns;
    fork
      forever begin
        #(period / 2);
        clk = ~clk;
      end
    join_none

    #100ns;
    $display("rising edges %0d in 100 ns", edges);
    if (edges != 145) begin
      $error("expected 145 rising edges");
    end
    $finish;
  end

endmodule
