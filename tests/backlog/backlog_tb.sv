module backlog_tb;

  import tess_tb_pkg::*;

`ifdef BACKLOG_LANES
  localparam int LANES = `BACKLOG_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam real RATE_GOAL = 0.999;
  localparam int CREDITS = 512;
  localparam int QUEUE_DEPTH = 256;
  // a vertex waits from this many cycles after the write of its entry: the queue counts the entry on the
  // next edge, and its read latency of 3 and a registered pop and a stage in the scheduler follow
  localparam int WAIT_LAG = 6;
  localparam int FULL_CYCLES = 64;
  // the coefficient unit refills the queue at one entry a cycle while three lanes take one and a half and four
  // take two, so a full queue lasts about 500 cycles at three lanes and 250 at four
  localparam int MINIMUM_CYCLES = 200;

  // run options
  int curves;
  string case_folder;
  real period_ns;
  realtime core_period;
  realtime drive_delay;

  // ports
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n;
  logic cin_valid = 0;
  logic cin_ready;
  logic [255:0] cin_data = '0;
  logic [15:0] cin_tag = '0;
  logic vout_valid;
  logic vout_ready = 0;
  logic [255:0] vout_data;
  logic [3:0] vout_mask;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [8:0] scan_out;

  tess #(
    .LANES (LANES)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cin_valid      (cin_valid),
    .cin_ready      (cin_ready),
    .cin_data       (cin_data),
    .cin_tag        (cin_tag),
    .vout_valid     (vout_valid),
    .vout_ready     (vout_ready),
    .vout_data      (vout_data),
    .vout_mask      (vout_mask),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  tess_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  case_store cases;
  int ones[$];
  int config_index;

  int unsigned core_cycle = 0;
  int errors = 0;

  function automatic void fail(string reason);
    errors++;
    if (errors <= 10) begin
      $display("BACKLOG FAIL: %s (core cycle %0d)", reason, core_cycle);
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  // west port: the count-1 curves of the case file in file order, repeated, one offered every cycle
  int sent = 0;
  bit west_taken = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      #(drive_delay);
      if (west_taken) begin
        sent++;
        west_taken = 0;
      end
      if (sent < curves && ones.size() > 0) begin
        cin_valid = 1;
        cin_data = cases.curve_data[ones[sent % ones.size()]];
        cin_tag = cases.curve_tag[ones[sent % ones.size()]];
      end else begin
        cin_valid = 0;
      end
    end
  end

  // east port: each vertex of a beat against the case file, in order
  int expected_vertices = 0;
  int received = 0;

  function automatic logic [63:0] expected_vertex(int vertex);
    int curve;
    curve = ones[(vertex / 2) % ones.size()];
    return cases.vertex[cases.curve_first_vertex[curve] + vertex % 2];
  endfunction

  always @(negedge core_clk) begin
    west_taken = cin_valid && cin_ready;
    if (vout_valid && vout_ready) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (vout_mask[slot]) begin
          if (received >= expected_vertices) begin
            fail($sformatf("slot %0d holds vertex %0d, past the %0d vertices sent", slot, received, expected_vertices));
          end else if (vout_data[64*slot +: 64] !== expected_vertex(received)) begin
            fail($sformatf("slot %0d holds %016h, expected vertex %0d %016h", slot, vout_data[64*slot +: 64],
                           received, expected_vertex(received)));
          end
          received++;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (west_taken) begin
      expected_vertices += 2;
    end
  end

  // issue rate: a run's slots show on the lanes' valid one edge later, so the run checked at an edge is the
  // one of the cycle before, against the vertices waiting and the credits that the scheduler holds then
  int ready_vertices = 0;
  int write_cycle[$];
  int write_vertices[$];
  int slots = 0;
  int issued [LANES];
  int returns_seen [LANES];
  int returns_before [LANES];
  bit measuring = 0;
  int rule_cycles = 0;
  int rule_slots = 0;
  int partial_cycles = 0;
  int uncredited_cycles = 0;
  int peak_queued = 0;

  always @(posedge core_clk) begin
    if (!dut.rst) begin
      int length;
      bit credited;
      length = $countones(dut.lane_valid);
      while (write_cycle.size() > 0 && write_cycle[0] + WAIT_LAG <= int'(core_cycle) - 1) begin
        ready_vertices += write_vertices[0];
        void'(write_cycle.pop_front());
        void'(write_vertices.pop_front());
      end
      credited = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (CREDITS - issued[l] + returns_before[l] < 1) begin
          credited = 1'b0;
        end
        returns_before[l] = returns_seen[l];
        returns_seen[l] += int'(dut.credit_return[l]);
        issued[l] += int'(dut.lane_valid[l]);
      end
      if (measuring && ready_vertices - slots >= LANES) begin
        if (credited) begin
          rule_cycles++;
          rule_slots += length;
          partial_cycles += length != LANES;
        end else begin
          uncredited_cycles++;
        end
      end
      slots += length;

      if (dut.entry_valid) begin
        write_cycle.push_back(int'(core_cycle));
        write_vertices.push_back(int'(dut.entry[tess_pkg::ENT_COUNT_LSB +: tess_pkg::COUNT_BITS]) + 1);
      end
      if (int'(dut.queue_available) > peak_queued) begin
        peak_queued = int'(dut.queue_available);
      end
    end
  end

  task automatic configure();
    logic [31:0] data;
    bit unused;
    ring.write(REG_TOLERANCE, cases.config_tolerance[config_index]);
    ring.write(REG_CLAMP, cases.config_clamp[config_index]);
    ring.write(REG_ENABLE, cases.config_enable[config_index]);
    do begin
      ring.read(REG_STATUS, data, unused);
    end while (data[1]);
  endtask

  // run
  initial begin
    int file;
    int full_run;
    int unsigned start;
    if (!$value$plusargs("curves=%d", curves)) begin
      curves = 3000;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.689655;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    core_period = period_ns * 1ns;
    drive_delay = core_period * 0.1;

    cases = new();
    if (!cases.load({case_folder, "/counts.txt"}, "counts.txt")) begin
      $display("BACKLOG FAIL: case file: %s", cases.error);
      $fatal(1);
    end
    config_index = -1;
    for (int i = 0; i < cases.item_kind.size(); i++) begin
      if (cases.item_kind[i] == ITEM_CONFIG) begin
        if (config_index >= 0) begin
          $display("BACKLOG FAIL: counts.txt holds more than one configuration");
          $fatal(1);
        end
        config_index = cases.item_index[i];
      end else if (cases.curve_count[cases.item_index[i]] == 1) begin
        ones.push_back(cases.item_index[i]);
      end
    end
    if (config_index < 0 || ones.size() == 0) begin
      $display("BACKLOG FAIL: counts.txt holds no configuration or no count-1 curve");
      $fatal(1);
    end
    $display("backlog_tb: LANES %0d, %0d curves of count 1 from %0d in counts.txt", LANES, curves, ones.size());

    fork
      forever begin
        #(core_period / 2);
        core_clk = ~core_clk;
      end
      begin
        #1.3ns;
        forever begin
          ring_clk = 1;
          #2.5ns;
          ring_clk = 0;
          #2.5ns;
        end
      end
      begin
        #50us;
        $display("BACKLOG FAIL: watchdog, %0d of %0d curves taken, %0d of %0d vertices received", sent, curves,
                 received, 2 * curves);
        $fatal(1);
      end
    join_none

    #20ns;
    core_rst_n = 1;
    ring.wait_reset_done();
    configure();

    // east port stalled until the block is full: the lanes' credits spent and the queue behind them full
    full_run = 0;
    start = core_cycle;
    while (full_run < FULL_CYCLES) begin
      @(posedge core_clk);
      full_run = cin_ready ? 0 : full_run + 1;
      if (core_cycle - start > 20000) begin
        fail("cin_ready never stayed low");
        break;
      end
    end
    if (peak_queued != QUEUE_DEPTH) begin
      fail($sformatf("the coefficient queue held at most %0d entries before the east port opened", peak_queued));
    end
    $display("east port opened at core cycle %0d with %0d curves taken and %0d entries queued", core_cycle, sent,
             int'(dut.queue_available));

    #(drive_delay);
    vout_ready = 1;
    measuring = 1;
    while (received < 2 * curves) begin
      @(posedge core_clk);
    end
    measuring = 0;
    repeat (20) @(posedge core_clk);

    if (received != 2 * curves) begin
      fail($sformatf("%0d vertices received, %0d expected", received, 2 * curves));
    end
    if (rule_cycles < MINIMUM_CYCLES) begin
      fail($sformatf("%0d cycles with LANES vertices waiting and credits, fewer than %0d", rule_cycles, MINIMUM_CYCLES));
    end else if (real'(rule_slots) / real'(LANES * rule_cycles) < RATE_GOAL) begin
      fail($sformatf("%0.4f vertices per lane-cycle, below %0.3f", real'(rule_slots) / real'(LANES * rule_cycles),
                     RATE_GOAL));
    end
    $display("FIGURE backlog_rate %0.4f vertices per lane-cycle in %0d cycles with LANES vertices waiting and credits, %0d of them short",
             (rule_cycles > 0) ? real'(rule_slots) / real'(LANES * rule_cycles) : 0.0, rule_cycles, partial_cycles);
    $display("cycles with LANES vertices waiting and a lane without a credit %0d", uncredited_cycles);
    $display("vertices checked %0d", received);
    if (errors != 0) begin
      $display("BACKLOG FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BACKLOG PASS");
    $finish;
  end

endmodule
