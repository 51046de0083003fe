module segment_counter_tb;

  import tess_pkg::*;

  localparam int MAX_VECTORS = 100000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         gate_force = 1'b1;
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
    .gate_force   (gate_force),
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
  int           total;

  int  expected_index [$];
  int  sent_cycle [$];
  int  cycle = 0;
  int  checked = 0;
  int  errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the gated clock runs only while curves are in flight or the gate is forced
  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // outputs in order, each exactly SEGMENT_LATENCY cycles after its curve
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (expected_index.size() == 0) begin
        $display("ERROR cycle %0d: count %0d with no curve in flight", cycle, out_count);
        errors++;
      end else begin
        int index;
        int start;
        index = expected_index.pop_front();
        start = sent_cycle.pop_front();
        if (out_count !== counts[index]) begin
          if (errors < 10) begin
            $display("ERROR vector %0d: count %0d, model %0d (record %h tol %h clamp %h)",
                     index, out_count, counts[index], records[index], tolerances[index], clamps[index]);
          end
          errors++;
        end
        if (cycle - start != SEGMENT_LATENCY) begin
          $display("ERROR vector %0d: latency %0d, expected %0d", index, cycle - start, SEGMENT_LATENCY);
          errors++;
        end
        checked++;
      end
    end
  end

  function automatic logic [10:0] effective(input logic [11:0] clamp);
    return (clamp >= 12'd1 && clamp <= 12'd1024) ? clamp[10:0] : 11'd1024;
  endfunction

  initial begin
    string path;
    int    file;
    int    gap_percent;
    int    sent;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 30;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    total = 0;
    while (total < MAX_VECTORS
           && $fscanf(file, "%h %h %h %h %h\n", records[total], tolerances[total], clamps[total],
                      itols[total], counts[total]) == 5) begin
      total++;
    end
    $fclose(file);
    if (total == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    gate_force <= 1'b0;
    @(posedge clk);

    // curves back to back in runs, with gaps of random length between runs
    sent = 0;
    while (sent < total) begin
      @(negedge clk);
      if ($urandom_range(99) < gap_percent) begin
        in_valid = 1'b0;
        in_record = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        cfg_tol_zero = $urandom_range(1);
        cfg_itol = $urandom;
        cfg_clamp = $urandom_range(1, 1024);
      end else begin
        in_valid = 1'b1;
        in_record = records[sent];
        cfg_tol_zero = tolerances[sent] == '0;
        cfg_itol = itols[sent];
        cfg_clamp = effective(clamps[sent]);
        expected_index.push_back(sent);
        sent_cycle.push_back(cycle);
        sent++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (SEGMENT_LATENCY + 4) @(posedge clk);
    if ($test$plusargs("hold_gate")) begin
      gate_force <= 1'b1;
    end
    begin
      int edges_at_start;
      edges_at_start = gated_edges;
      repeat (20) @(posedge clk);
      if (gated_edges != edges_at_start) begin
        $display("ERROR the gated clock ran %0d edges in 20 idle cycles", gated_edges - edges_at_start);
        errors++;
      end
    end

    if (expected_index.size() != 0) begin
      $display("ERROR %0d curves never produced a count", expected_index.size());
      errors++;
    end
    if (errors == 0 && checked == total) begin
      $display("PASS segment counter: %0d curves, gaps %0d%%", checked, gap_percent);
    end else begin
      $display("FAIL segment counter: %0d errors, %0d of %0d curves checked", errors, checked, total);
    end
    $finish;
  end

endmodule
