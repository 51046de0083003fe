module segment_stages_tb;

  import tess_pkg::*;

  localparam int MAX_VECTORS = 50000;
  localparam int VALUES = 9;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [271:0] in_record = '0;
  logic         cfg_tol_zero = 1'b0;
  logic [23:0]  cfg_itol = '0;
  logic [10:0]  cfg_clamp = 11'd1024;
  logic         out_valid;
  logic [10:0]  out_count;

  tess_segment_counter dut (
    .clk          (clk),
    .rst          (rst),
    .gate_force   (rst),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_record    (in_record),
    .cfg_tol_zero (cfg_tol_zero),
    .cfg_itol     (cfg_itol),
    .cfg_clamp    (cfg_clamp),
    .out_valid    (out_valid),
    .out_count    (out_count)
  );

  always #5 clk = ~clk;

  logic [271:0] records [MAX_VECTORS];
  logic [15:0]  tolerances [MAX_VECTORS];
  logic [11:0]  clamps [MAX_VECTORS];
  logic [23:0]  itols [MAX_VECTORS];
  logic [10:0]  counts [MAX_VECTORS];
  logic [23:0]  values [MAX_VECTORS][VALUES];
  int           total;

  int  index_of_cycle [int];
  int  cycle = 0;
  int  errors = 0;
  int  checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // compare one F value of the stage that holds curve i; for a zero only the zero flag counts
  task automatic compare(input int i, input string name, input logic [23:0] expected,
                         input logic zero, input logic [15:0] mantissa, input logic signed [9:0] exponent);
    logic ok;
    if (expected[15:0] == '0) begin
      ok = zero;
    end else begin
      ok = !zero && mantissa == expected[15:0] && exponent == 10'(signed'(expected[23:16]));
    end
    checks++;
    if (!ok) begin
      if (errors < 10) begin
        $display("ERROR vector %0d %s: zero %0d m %h e %0d, model %h", i, name, zero, mantissa, exponent, expected);
      end
      errors++;
    end
  endtask

  function automatic int held(input int stage);
    return index_of_cycle.exists(cycle - 1 - stage) ? index_of_cycle[cycle - 1 - stage] : -1;
  endfunction

  always @(posedge clk) begin
    int  i;
    logic conic;
    if (!rst) begin
      i = held(6);
      if (i >= 0) compare(i, "largest sum", values[i][0], dut.s6_largest_zero, dut.s6_largest_mantissa,
                          dut.s6_largest_exponent);
      i = held(9);
      if (i >= 0) compare(i, "root input", values[i][7], dut.s9_root_zero, dut.s9_root_mantissa,
                          dut.s9_root_exponent);
      i = held(10);
      if (i >= 0 && records[i][208]) compare(i, "u", values[i][1], dut.s10_u_zero, dut.s10_u_mantissa,
                                             dut.s10_u_exponent);
      i = held(11);
      if (i >= 0 && records[i][208]) compare(i, "v", values[i][2], dut.s11_v_zero, dut.s11_v_mantissa,
                                             dut.s11_v_exponent);
      i = held(13);
      if (i >= 0 && records[i][208]) begin
        compare(i, "a", values[i][3], dut.s13_a_zero, dut.s13_a_mantissa, dut.s13_a_exponent);
        compare(i, "b", values[i][4], dut.s13_b_zero, dut.s13_b_mantissa, dut.s13_b_exponent);
      end
      if (i >= 0 && !records[i][208]) compare(i, "sqrt(z)", values[i][8], dut.s13_cubic_zero,
                                              dut.s13_cubic_mantissa, dut.s13_cubic_exponent);
      i = held(15);
      if (i >= 0 && records[i][208]) compare(i, "a + b", values[i][5], dut.s15_sum_zero, dut.s15_sum_mantissa,
                                             dut.s15_sum_exponent);
      i = held(17);
      if (i >= 0 && records[i][208] && records[i][207:192] != '0) begin
        compare(i, "z", values[i][6], dut.s17_zero, dut.u_root.mantissa, dut.u_root.exponent);
      end
      i = held(SEGMENT_LATENCY - 1);
      if (i >= 0) begin
        checks++;
        if (!out_valid || out_count !== counts[i]) begin
          $display("ERROR vector %0d: count %0d valid %0d, model %0d", i, out_count, out_valid, counts[i]);
          errors++;
        end
      end
    end
  end

  function automatic logic [10:0] effective(input logic [11:0] clamp);
    return (clamp >= 12'd1 && clamp <= 12'd1024) ? clamp[10:0] : 11'd1024;
  endfunction

  initial begin
    string path;
    int    file;
    int    sent;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    total = 0;
    while (total < MAX_VECTORS
           && $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", records[total], tolerances[total],
                      clamps[total], itols[total], counts[total], values[total][0], values[total][1],
                      values[total][2], values[total][3], values[total][4], values[total][5],
                      values[total][6], values[total][7], values[total][8]) == 14) begin
      total++;
    end
    $fclose(file);
    if (total == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    sent = 0;
    while (sent < total) begin
      @(negedge clk);
      if ($urandom_range(99) < 20) begin
        in_valid = 1'b0;
        in_record = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end else begin
        in_valid = 1'b1;
        in_record = records[sent];
        cfg_tol_zero = 1'b0;
        cfg_itol = itols[sent];
        cfg_clamp = effective(clamps[sent]);
        index_of_cycle[cycle] = sent;
        sent++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (SEGMENT_LATENCY + 4) @(posedge clk);

    if (errors == 0) begin
      $display("PASS segment stages: %0d curves, %0d values", total, checks);
    end else begin
      $display("FAIL segment stages: %0d errors in %0d values", errors, checks);
    end
    $finish;
  end

endmodule
