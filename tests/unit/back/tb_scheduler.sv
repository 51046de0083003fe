module tb_scheduler;
  import tess_pkg::*;

  parameter int LANES = 3;
  parameter int READ_LATENCY = 3;

  localparam int RECORDS = (LANES == 1) ? 1 : ((LANES == 4) ? 3 : 2);
  localparam int LANE_DELAY = 20;
  localparam int QUEUE_DEPTH = 256;
  localparam int CREDITS = 512;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic [8:0]                                queue_available;
  logic [1:0]                                queue_pop;
  logic [1:0]                                queue_read_valid;
  logic [ENTRY_BITS-1:0]                     queue_read_entry0;
  logic [ENTRY_BITS-1:0]                     queue_read_entry1;
  logic [LANES-1:0][2:0]                     credit_return;
  logic [LANES-1:0]                          lane_valid;
  logic [LANES-1:0][COUNT_BITS-1:0]          lane_k;
  logic [LANES-1:0][1:0]                     lane_select;
  logic [RECORDS-1:0][ENTRY_BITS-1:0]        broadcast;

  tess_scheduler #(
    .LANES   (LANES),
    .RECORDS (RECORDS)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .queue_available   (queue_available),
    .queue_pop         (queue_pop),
    .queue_read_valid  (queue_read_valid),
    .queue_read_entry0 (queue_read_entry0),
    .queue_read_entry1 (queue_read_entry1),
    .credit_return     (credit_return),
    .lane_valid        (lane_valid),
    .lane_k            (lane_k),
    .lane_select       (lane_select),
    .broadcast         (broadcast)
  );

  // settings
  string mix;
  string drain;
  string supply;
  int    seed;
  int    curves;
  int    count_of[];
  int    total;
  int    errors;
  int    cycle;
  bit    full_expected;
  int    available_at[];

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned mixed(int unsigned value);
    value = (value ^ (value >> 16)) * 32'h7feb352d;
    value = (value ^ (value >> 15)) * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_of(int id);
    logic [ENTRY_BITS-1:0] entry;
    for (int w = 0; w < ENTRY_BITS / 32; w++) begin
      entry[32*w +: 32] = mixed(32'(id * 16 + w + 1));
    end
    entry[ENT_COUNT_LSB +: COUNT_BITS] = COUNT_BITS'(count_of[id]);
    entry[ENT_TAG_LSB +: 16] = 16'(id);
    return entry;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    if (!$value$plusargs("mix=%s", mix)) mix = "random";
    if (!$value$plusargs("drain=%s", drain)) drain = "fast";
    if (!$value$plusargs("supply=%s", supply)) supply = "full";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("curves=%d", curves)) curves = 256;
    random_state = 32'(seed) * 32'h9e3779b9 + 32'd1;
    full_expected = 1'b1;
    count_of = new[curves];
    available_at = new[curves];
    total = 0;
    for (int i = 0; i < curves; i++) begin
      case (mix)
        "ones": count_of[i] = 1;
        "p115": count_of[i] = (i % 3 == 2) ? 5 : 1;
        "p1115": count_of[i] = (i % 4 == 3) ? 5 : 1;
        "short": count_of[i] = 1 + int'(next_random() % 6);
        "long": count_of[i] = (next_random() % 4 == 0) ? 1024 : 1 + int'(next_random() % 1024);
        default: count_of[i] = (next_random() % 2 == 0) ? 1 + int'(next_random() % 3) : 1 + int'(next_random() % 40);
      endcase
      total += count_of[i] + 1;
    end
    slot_curve = new[LANES * total];
    slot_k = new[LANES * total];
    slot_due = new[LANES * total];
  end

  // coefficient queue: registered count, pops delivered READ_LATENCY cycles later
  int queued;
  int popped;
  logic [1:0] return_valid [READ_LATENCY];
  int         return_id [READ_LATENCY];

  always_comb begin
    queue_read_valid = return_valid[READ_LATENCY - 1];
    queue_read_entry0 = entry_of(return_id[READ_LATENCY - 1]);
    queue_read_entry1 = queue_read_valid[1] ? entry_of(return_id[READ_LATENCY - 1] + 1) : '0;
  end

  always @(posedge clk) begin
    int arriving;
    cycle <= cycle + 1;
    if (rst) begin
      queued = (curves < QUEUE_DEPTH) ? curves : QUEUE_DEPTH;
      popped = 0;
      for (int i = 0; i < queued; i++) begin
        available_at[i] = cycle + 1;
      end
      queue_available <= 9'(queued);
      for (int i = 0; i < READ_LATENCY; i++) begin
        return_valid[i] <= '0;
        return_id[i] <= 0;
      end
    end else begin
      if (queue_pop == 2'd3) fail("pop of 3");
      if (9'(queue_pop) > queue_available) fail($sformatf("pop of %0d with %0d available", queue_pop, queue_available));
      arriving = 0;
      if (queued < curves && queued - popped < QUEUE_DEPTH) begin
        if (supply == "full" || next_random() % 3 == 0) begin
          arriving = 1;
        end
      end
      if (arriving != 0) begin
        available_at[queued] = cycle + 1;
      end
      queued += arriving;
      queue_available <= queue_available + 9'(arriving) - 9'(queue_pop);
      return_valid[0] <= {queue_pop == 2'd2, queue_pop != 2'd0};
      return_id[0] <= popped;
      for (int i = 1; i < READ_LATENCY; i++) begin
        return_valid[i] <= return_valid[i - 1];
        return_id[i] <= return_id[i - 1];
      end
      popped += int'(queue_pop);
    end
  end

  // lanes: check each run against the expected vertex order, then hold the vertex for LANE_DELAY cycles
  // slot i of lane l is kept at l * total + i
  int      slot_curve [];
  int      slot_k [];
  int      slot_due [];
  int      expected_curve;
  int      expected_k;
  int      expected_lane;
  int      issued [LANES];
  int      returned [LANES];
  int      peak [LANES];
  int      first_issue;
  int      last_issue;
  int      window_cycles;
  int      full_cycles;
  int      slots;
  int      ready_curves;
  int      ready_vertices;
  int      returns_seen [LANES];
  int      returns_before [LANES];
  int      rule_cycles;
  int      rule_slots;

  always @(posedge clk) begin
    if (rst) begin
      expected_curve = 0;
      expected_k = 0;
      expected_lane = 0;
      first_issue = -1;
      window_cycles = 0;
      full_cycles = 0;
      slots = 0;
      ready_curves = 0;
      ready_vertices = 0;
      rule_cycles = 0;
      rule_slots = 0;
      for (int l = 0; l < LANES; l++) begin
        issued[l] = 0;
        peak[l] = 0;
        returns_seen[l] = 0;
        returns_before[l] = 0;
      end
    end else begin
      int  length;
      bit  credited;
      length = 0;
      while (length < LANES && lane_valid[(expected_lane + length) % LANES]) begin
        length++;
      end
      if ($countones(lane_valid) != length) begin
        fail($sformatf("lane_valid %b is not a run from lane %0d", lane_valid, expected_lane));
      end

      // every lane busy in the run's cycle (the one before this edge) while LANES vertices wait and every
      // lane holds a credit. A vertex waits from READ_LATENCY + 2 cycles after the queue counts its entry,
      // which leaves a registered pop and a stage ahead of the run, so that the check is on the rate and not
      // on the depth of the prefetch pipeline. A lane holds the credits that the scheduler has seen by then.
      while (ready_curves < queued && available_at[ready_curves] + READ_LATENCY + 2 <= cycle - 1) begin
        ready_vertices += count_of[ready_curves] + 1;
        ready_curves++;
      end
      credited = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (CREDITS - issued[l] + returns_before[l] < 1) begin
          credited = 1'b0;
        end
        returns_before[l] = returns_seen[l];
        returns_seen[l] += int'(credit_return[l]);
      end
      if (credited && ready_vertices - slots >= LANES) begin
        rule_cycles++;
        rule_slots += length;
        if (length != LANES) begin
          fail($sformatf("run of %0d slots with %0d vertices waiting and a credit in every lane", length, ready_vertices - slots));
        end
      end
      for (int i = 0; i < length; i++) begin
        int lane;
        int slot;
        lane = (expected_lane + i) % LANES;
        if (expected_curve >= curves) begin
          fail($sformatf("lane %0d given a slot past the last vertex", lane));
        end else begin
          if (int'(lane_select[lane]) >= RECORDS) begin
            fail($sformatf("lane %0d select %0d out of range", lane, lane_select[lane]));
          end else if (broadcast[lane_select[lane]] !== entry_of(expected_curve)) begin
            fail($sformatf("lane %0d select %0d does not hold curve %0d", lane, lane_select[lane], expected_curve));
          end
          if (int'(lane_k[lane]) != expected_k) begin
            fail($sformatf("lane %0d k %0d, expected %0d of curve %0d", lane, lane_k[lane], expected_k, expected_curve));
          end
          slot = lane * total + issued[lane];
          slot_curve[slot] = expected_curve;
          slot_k[slot] = expected_k;
          slot_due[slot] = cycle + LANE_DELAY;
          issued[lane]++;
          if (issued[lane] - returned[lane] > CREDITS) begin
            fail($sformatf("lane %0d holds %0d vertices", lane, issued[lane] - returned[lane]));
          end
          if (issued[lane] - returned[lane] > peak[lane]) begin
            peak[lane] = issued[lane] - returned[lane];
          end
          expected_k++;
          if (expected_k > count_of[expected_curve]) begin
            expected_curve++;
            expected_k = 0;
          end
        end
      end
      expected_lane = (expected_lane + length) % LANES;
      slots += length;

      // every lane busy while curves wait in the queue
      if (length > 0 && first_issue < 0) begin
        first_issue = cycle;
      end
      if (length > 0) begin
        last_issue = cycle;
      end
      if (first_issue >= 0 && drain == "fast" && supply == "full" && queue_available >= 9'd16) begin
        window_cycles++;
        if (length == LANES) begin
          full_cycles++;
        end else if (full_expected) begin
          fail($sformatf("run of %0d slots with %0d curves waiting", length, queue_available));
        end
      end

    end
  end

  // drain: read vertices in order and return one credit per vertex
  int drained;
  int lane_read [LANES];
  int lane_stall [LANES];
  int drain_lane;
  int drain_curve;
  int drain_k;
  int stall;

  always @(posedge clk) begin
    if (rst) begin
      drained = 0;
      drain_lane = 0;
      drain_curve = 0;
      drain_k = 0;
      stall = 0;
      for (int l = 0; l < LANES; l++) begin
        returned[l] = 0;
        lane_read[l] = 0;
        lane_stall[l] = 0;
      end
      credit_return <= '0;
    end else begin
      int budget;
      logic [LANES-1:0][2:0] credits;
      credits = '0;
      if (drain == "skewed") begin
        // each lane returns its credits on its own schedule, which can leave an earlier lane of a run without one
        for (int l = 0; l < LANES; l++) begin
          int lane_budget;
          lane_budget = (next_random() % 8 == 0) ? 0 : int'(next_random() % 5);
          if (next_random() % 512 == 0) begin
            lane_budget = 0;
            lane_stall[l] = 200 + int'(next_random() % 800);
          end
          if (lane_stall[l] > 0) begin
            lane_stall[l]--;
            lane_budget = 0;
          end
          while (lane_budget > 0 && lane_read[l] < issued[l] && slot_due[l * total + lane_read[l]] < cycle) begin
            lane_read[l]++;
            credits[l] = credits[l] + 3'd1;
            returned[l]++;
            drained++;
            lane_budget--;
          end
        end
        budget = 0;
      end else if (drain == "fast") begin
        budget = 4;
      end else begin
        if (stall > 0) begin
          stall--;
          budget = 0;
        end else begin
          budget = int'(next_random() % 5);
          if (next_random() % 256 == 0) begin
            stall = 600 + int'(next_random() % 1200);
          end
        end
      end
      while (budget > 0 && returned[drain_lane] < issued[drain_lane]
             && slot_due[drain_lane * total + returned[drain_lane]] < cycle) begin
        int slot;
        slot = drain_lane * total + returned[drain_lane];
        if (slot_curve[slot] != drain_curve || slot_k[slot] != drain_k) begin
          fail($sformatf("drained curve %0d k %0d, expected curve %0d k %0d", slot_curve[slot], slot_k[slot], drain_curve, drain_k));
        end
        drain_k++;
        if (drain_k > count_of[drain_curve]) begin
          drain_curve++;
          drain_k = 0;
        end
        credits[drain_lane] = credits[drain_lane] + 3'd1;
        returned[drain_lane]++;
        drained++;
        drain_lane = (drain_lane + 1) % LANES;
        budget--;
      end
      credit_return <= credits;
    end
  end

  // run and report
  initial begin
    int limit;
    errors = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    limit = (drain == "fast") ? total * 4 + 20000 : total * 40 + 50000;
    while (drained < total && cycle < limit) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    if (drained != total) fail($sformatf("%0d of %0d vertices drained", drained, total));
    if (slots != total) fail($sformatf("%0d slots issued for %0d vertices", slots, total));
    if (popped != curves) fail($sformatf("%0d of %0d curves popped", popped, curves));
    if (supply == "full" && drain == "fast" && window_cycles == 0) fail("no cycle with curves waiting");
    if (drain == "slow") begin
      for (int l = 0; l < LANES; l++) begin
        if (peak[l] != CREDITS) fail($sformatf("lane %0d peaked at %0d of %0d credits", l, peak[l], CREDITS));
      end
    end
    if (rule_cycles == 0) fail("no cycle with LANES vertices waiting and a credit in every lane");
    $display("scheduler LANES=%0d READ_LATENCY=%0d mix=%s supply=%s drain=%s seed=%0d: %0d curves, %0d vertices, %0.3f vertices per lane-cycle from first to last slot, %0.4f in the %0d cycles with LANES vertices waiting and credits, %s",
             LANES, READ_LATENCY, mix, supply, drain, seed, curves, total,
             real'(total) / real'(LANES * (last_issue - first_issue + 1)),
             real'(rule_slots) / real'(LANES * rule_cycles), rule_cycles,
             (supply == "full" && drain == "fast") ? $sformatf("full runs in %0d of %0d cycles with 16 curves queued", full_cycles, window_cycles)
                                                   : "full use with 16 curves queued not checked");
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
