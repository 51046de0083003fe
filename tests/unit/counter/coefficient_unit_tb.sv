module coefficient_unit_tb;

  import tess_pkg::*;

  localparam int MAX_VECTORS = 100000;
  localparam int RECORD_LEAD = 3;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         gate_force = 1'b1;
  logic         in_valid = 1'b0;
  logic [271:0] in_record = '0;
  logic         count_valid = 1'b0;
  logic [10:0]  count = '0;
  logic         out_valid;
  logic [319:0] out_entry;

  tess_coefficient_unit dut (
    .clk         (clk),
    .rst         (rst),
    .gate_force  (gate_force),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_record   (in_record),
    .count_valid (count_valid),
    .count       (count),
    .out_valid   (out_valid),
    .out_entry   (out_entry)
  );

  always #5 clk = ~clk;

  logic [271:0] records [MAX_VECTORS];
  logic [10:0]  counts [MAX_VECTORS];
  logic [319:0] entries [MAX_VECTORS];
  int           total;

  int  expected_index [$];
  int  sent_cycle [$];
  int  cycle = 0;
  int  checked = 0;
  int  errors = 0;

  // what the counter and the second read of the curve buffer would deliver, by cycle
  int  count_of_cycle [int];
  int  record_of_cycle [int];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the gated clock runs only while curves are in flight or the gate is forced
  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // inputs change just after the rising edge, as from registers, so that the gate checks on the
  // falling edge see the values that the clock gate latches
  always @(posedge clk) begin
    #1;
    if (count_of_cycle.exists(cycle)) begin
      count_valid = 1'b1;
      count = counts[count_of_cycle[cycle]];
    end else begin
      count_valid = 1'b0;
      count = $urandom;
    end
    if (record_of_cycle.exists(cycle)) begin
      in_valid = 1'b1;
      in_record = records[record_of_cycle[cycle]];
    end else begin
      in_valid = 1'b0;
      in_record = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (expected_index.size() == 0) begin
        $display("ERROR cycle %0d: entry with no curve in flight", cycle);
        errors++;
      end else begin
        int index;
        int start;
        index = expected_index.pop_front();
        start = sent_cycle.pop_front();
        if (out_entry !== entries[index]) begin
          if (errors < 10) begin
            $display("ERROR vector %0d (n %0d): entry %h, model %h, differing bits %h",
                     index, counts[index], out_entry, entries[index], out_entry ^ entries[index]);
          end
          errors++;
        end
        if (cycle - start != dut.LATENCY) begin
          $display("ERROR vector %0d: latency %0d, expected %0d", index, cycle - start, dut.LATENCY);
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    string path;
    int    file;
    int    gap_percent;
    int    sent;
    int    record_lead;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 30;
    end
    record_lead = $test$plusargs("early_record") ? RECORD_LEAD - 1 : RECORD_LEAD;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    total = 0;
    while (total < MAX_VECTORS
           && $fscanf(file, "%h %h %h\n", records[total], counts[total], entries[total]) == 3) begin
      total++;
    end
    $fclose(file);
    if (total == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    if (dut.LATENCY > 8) begin
      $display("ERROR latency %0d is more than 8 cycles after the count", dut.LATENCY);
      errors++;
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    gate_force <= 1'b0;
    @(posedge clk);

    sent = 0;
    while (sent < total) begin
      @(negedge clk);
      // a cycle ahead, so that the driver at this edge never races the plan
      if ($urandom_range(99) >= gap_percent) begin
        count_of_cycle[cycle + 1] = sent;
        record_of_cycle[cycle + 1 + record_lead] = sent;
        expected_index.push_back(sent);
        sent_cycle.push_back(cycle + 1);
        sent++;
      end
    end
    repeat (RECORD_LEAD + dut.LATENCY + 4) @(posedge clk);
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
      $display("ERROR %0d curves never produced an entry", expected_index.size());
      errors++;
    end
    if (errors == 0 && checked == total) begin
      $display("PASS coefficient unit: %0d curves, gaps %0d%%, latency %0d", checked, gap_percent, dut.LATENCY);
    end else begin
      $display("FAIL coefficient unit: %0d errors, %0d of %0d curves checked", errors, checked, total);
    end
    $finish;
  end

endmodule
