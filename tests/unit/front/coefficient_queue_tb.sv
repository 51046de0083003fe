module coefficient_queue_tb;

  import tess_pkg::*;

  localparam int DEPTH = 256;
  localparam int LATENCY = 3;
  localparam int CYCLES = 40000;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  write_valid = 1'b0;
  logic [ENTRY_BITS-1:0] write_entry = '0;
  logic [1:0]            pop = '0;
  logic [8:0]            available;
  logic [1:0]            read_valid;
  logic [ENTRY_BITS-1:0] read_entry0;
  logic [ENTRY_BITS-1:0] read_entry1;

  always #5 clk = ~clk;

  tess_coefficient_queue dut (
    .clk         (clk),
    .rst         (rst),
    .write_valid (write_valid),
    .write_entry (write_entry),
    .pop         (pop),
    .available   (available),
    .read_valid  (read_valid),
    .read_entry0 (read_entry0),
    .read_entry1 (read_entry1)
  );

  int errors = 0;
  int written = 0;
  int received = 0;
  int reset_events = 0;
  int pops [3] = '{0, 0, 0};
  int double_pops_odd = 0;
  int full_cycles = 0;
  int popped = 0;
  logic over_popped = 1'b0;

  // model
  logic [ENTRY_BITS-1:0] entries [$];
  logic [1:0]            expect_valid [LATENCY];
  logic [ENTRY_BITS-1:0] expect_entry0 [LATENCY];
  logic [ENTRY_BITS-1:0] expect_entry1 [LATENCY];

  int write_percent = 50;
  int pop_percent = 50;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0t: %s", $time / 10, message);
    end
  endtask

  // after a rising edge, with the inputs it sampled still applied
  task automatic check_edge();
    if (rst) begin
      entries.delete();
      popped = 0;
      for (int stage = 0; stage < LATENCY; stage++) begin
        expect_valid[stage] = '0;
      end
      if (read_valid != '0 || available != '0) begin
        fail("queue not empty after an edge in reset");
      end
      return;
    end

    // entries return a fixed time after the pop, oldest in read_entry0
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expect_valid[stage] = expect_valid[stage - 1];
      expect_entry0[stage] = expect_entry0[stage - 1];
      expect_entry1[stage] = expect_entry1[stage - 1];
    end
    expect_valid[0] = (pop == 2'd2) ? 2'b11 : {1'b0, pop == 2'd1};
    if (pop >= 2'd1) begin
      expect_entry0[0] = entries.pop_front();
      popped++;
    end
    if (pop == 2'd2) begin
      expect_entry1[0] = entries.pop_front();
      popped++;
    end
    if (read_valid != expect_valid[LATENCY - 1]) begin
      fail($sformatf("read_valid %b, expected %b", read_valid, expect_valid[LATENCY - 1]));
    end else begin
      if (read_valid[0] && read_entry0 != expect_entry0[LATENCY - 1]) begin
        fail("read_entry0 out of order or corrupted");
      end
      if (read_valid[1] && read_entry1 != expect_entry1[LATENCY - 1]) begin
        fail("read_entry1 out of order or corrupted");
      end
    end
    received += int'(read_valid[0]) + int'(read_valid[1]);

    // a sampled write is available from the next cycle on
    if (write_valid) begin
      entries.push_back(write_entry);
      written++;
`ifdef FAULT_DATA
      if (written == 700) begin
        entries[$][319] = ~entries[$][319];
      end
`endif
`ifdef FAULT_COUNT
      if (written == 900) begin
        entries.push_back(write_entry);
      end
`endif
    end
    if (int'(available) != entries.size()) begin
      fail($sformatf("available %0d, expected %0d", available, entries.size()));
    end
    if (entries.size() == DEPTH) begin
      full_cycles++;
    end
  endtask

  task automatic drive(input int cycle);
    int count;

    write_valid = !rst && ($urandom_range(99) < write_percent) && entries.size() < DEPTH;
`ifdef FAULT_FULL
    if (entries.size() == DEPTH && !rst) begin
      write_valid = 1'b1;
    end
`endif
    for (int word = 0; word < 10; word++) begin
      write_entry[32*word +: 32] = $urandom;
    end

    // the scheduler pops at most what is available
    count = 0;
    for (int slot = 0; slot < 2; slot++) begin
      if (count < int'(available) && $urandom_range(99) < pop_percent) begin
        count++;
      end
    end
`ifdef FAULT_POP
    if (cycle > 12000 && available <= 9'd1 && !rst && !over_popped) begin
      count = int'(available) + 1;
      over_popped = 1'b1;
    end
`endif
    pop = rst ? 2'd0 : 2'(count);
    if (!rst) begin
      pops[count]++;
      if (count == 2 && popped % 2 == 1) begin
        double_pops_odd++;
      end
    end
  endtask

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= 2) begin
        check_edge();
      end

      if (cycle == 4 || cycle % 5000 == 4321) begin
        rst = 1'b0;
      end else if (cycle % 5000 == 4300 && cycle > 5000) begin
        rst = 1'b1;
        reset_events++;
      end

      // phases: fill, balanced, drain, all open
      case ((cycle / 2500) % 4)
        0: begin write_percent = 85; pop_percent = 5; end
        1: begin write_percent = 60; pop_percent = 45; end
        2: begin write_percent = 15; pop_percent = 95; end
        default: begin write_percent = 100; pop_percent = 70; end
      endcase

      drive(cycle);
    end

    $display("written %0d, received %0d, pops of 0/1/2: %0d/%0d/%0d, pops of 2 from an odd head %0d, cycles full %0d, resets %0d",
             written, received, pops[0], pops[1], pops[2], double_pops_odd, full_cycles, reset_events);
    if (pops[1] == 0 || pops[2] == 0 || double_pops_odd == 0 || full_cycles == 0 || reset_events == 0) begin
      fail("coverage missed");
    end
    if (errors != 0) begin
      $display("FAIL coefficient_queue_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS coefficient_queue_tb");
    $finish;
  end

endmodule
