module curve_buffer_tb;

  import tess_pkg::*;

  localparam int DEPTH = 256;
  localparam int LATENCY = 3;
  localparam int CYCLES = 40000;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   write_valid = 1'b0;
  logic [RECORD_BITS-1:0] write_data = '0;
  logic [1:0]             queue_release = '0;
  logic                   release_entry;
  logic                   out_valid;
  logic [RECORD_BITS-1:0] out_record;
  logic                   coefficient_valid;
  logic [RECORD_BITS-1:0] coefficient_record;

  always #5 clk = ~clk;

  tess_curve_buffer dut (
    .clk           (clk),
    .rst           (rst),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .queue_release (queue_release),
    .release_entry (release_entry),
    .out_valid          (out_valid),
    .out_record         (out_record),
    .coefficient_valid  (coefficient_valid),
    .coefficient_record (coefficient_record)
  );

  // the second read lands three cycles after the count and releases the entry at its issue, an
  // odd number of cycles after the first read
  localparam int COEFFICIENT_LEAD = 3;
  localparam int RELEASE_DELAY = SEGMENT_LATENCY + COEFFICIENT_LEAD
                                 - ((SEGMENT_LATENCY + COEFFICIENT_LEAD) % 2 == 0 ? 1 : 0);
  localparam int SECOND_LATENCY = SEGMENT_LATENCY + COEFFICIENT_LEAD + LATENCY;

  int errors = 0;
  int written = 0;
  int issued = 0;
  int received = 0;
  int second_received = 0;
  int parity_waits = 0;
  int credit_stalls = 0;
  int reset_events = 0;

  // model of the buffer and of the queue behind it
  logic [RECORD_BITS-1:0] stored_records [$];
  int                     credit = DEPTH;
  int                     queue_held = 0;
  int                     most_queue = 0;
  int                     held = 0;
  logic                   last_release = 1'b0;
  int                     first_reads = 0;
  logic                   phase = 1'b0;
  logic                   expect_valid [LATENCY];
  logic [RECORD_BITS-1:0] expect_record [LATENCY];
  logic                   expect_release [RELEASE_DELAY];
  logic                   expect_second [SECOND_LATENCY];
  logic [RECORD_BITS-1:0] expect_fields [SECOND_LATENCY];

  int write_percent = 50;
  int return_percent = 50;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0t: %s", $time / 10, message);
    end
  endtask

  // after a rising edge, with the inputs it sampled still applied
  task automatic check_edge(input logic before_read);
    int release_stage;
    int second_stage;

    if (rst) begin
      stored_records.delete();
      credit = DEPTH;
      queue_held = 0;
      held = 0;
      last_release = 1'b0;
      first_reads = 0;
      phase = 1'b0;
      for (int stage = 0; stage < LATENCY; stage++) begin
        expect_valid[stage] = 1'b0;
      end
      for (int stage = 0; stage < RELEASE_DELAY; stage++) begin
        expect_release[stage] = 1'b0;
      end
      for (int stage = 0; stage < SECOND_LATENCY; stage++) begin
        expect_second[stage] = 1'b0;
      end
      if (out_valid || coefficient_valid || release_entry) begin
        fail("out_valid, coefficient_valid or release_entry high after an edge in reset");
      end
      return;
    end
    phase = ~phase;

    // record delivered a fixed time after its read
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expect_valid[stage] = expect_valid[stage - 1];
      expect_record[stage] = expect_record[stage - 1];
    end
    for (int stage = RELEASE_DELAY - 1; stage > 0; stage--) begin
      expect_release[stage] = expect_release[stage - 1];
    end
    for (int stage = SECOND_LATENCY - 1; stage > 0; stage--) begin
      expect_second[stage] = expect_second[stage - 1];
      expect_fields[stage] = expect_fields[stage - 1];
    end
    expect_valid[0] = before_read;
    expect_release[0] = before_read;
    expect_second[0] = before_read;
    if (before_read) begin
      expect_record[0] = stored_records.pop_front();
      expect_fields[0] = expect_record[0];
      expect_fields[0][REC_TAG_LSB-1:REC_KIND+1] = '0;
      issued++;
      first_reads++;
      credit--;
    end
    release_stage = RELEASE_DELAY - 1;
    second_stage = SECOND_LATENCY - 1;
`ifdef FAULT_RELEASE
    release_stage--;
`endif
`ifdef FAULT_SECOND
    second_stage--;
`endif
    if (release_entry != expect_release[release_stage]) begin
      fail($sformatf("release_entry %0b, expected %0b", release_entry, expect_release[release_stage]));
    end
    if (coefficient_valid != expect_second[second_stage]) begin
      fail($sformatf("coefficient_valid %0b, expected %0b", coefficient_valid, expect_second[second_stage]));
    end else if (coefficient_valid && coefficient_record != expect_fields[second_stage]) begin
      fail("second read out of order or corrupted");
    end
    if (coefficient_valid) begin
      second_received++;
    end
    if (out_valid != expect_valid[LATENCY - 1]) begin
      fail($sformatf("out_valid %0b, expected %0b", out_valid, expect_valid[LATENCY - 1]));
    end else if (out_valid && out_record != expect_record[LATENCY - 1]) begin
      fail("record out of order or corrupted");
    end
    if (out_valid) begin
      received++;
      queue_held++;
    end

    // the sampled write is readable from the next cycle on
    if (write_valid) begin
      stored_records.push_back(write_data);
      held++;
      written++;
`ifdef FAULT_DATA
      if (written == 500) begin
        stored_records[$][271] = ~stored_records[$][271];
      end
`endif
    end
    // the intake reuses a released entry a cycle later at the earliest
    held -= int'(last_release);
    last_release = release_entry;
    credit += int'(queue_release);
    queue_held -= int'(queue_release);

    if (held > DEPTH || stored_records.size() > held) begin
      fail($sformatf("model holds %0d entries, %0d of them not yet read", held, stored_records.size()));
    end
    if (credit < 0 || credit > DEPTH) begin
      fail($sformatf("credit %0d out of range", credit));
    end
    if (queue_held > DEPTH) begin
      fail($sformatf("coefficient queue overflow, %0d entries", queue_held));
    end
    if (queue_held > most_queue) begin
      most_queue = queue_held;
    end
  endtask

  // the read rule: oldest stored record, while a credit is held, on a cycle of the index's parity
  logic should_read;

  task automatic check_read();
    should_read = stored_records.size() > 0 && credit > 0 && (first_reads % 2 == int'(phase));
`ifdef FAULT_PARITY
    should_read = stored_records.size() > 0 && credit > 0;
`endif
    if (dut.issue != should_read) begin
      fail($sformatf("first read %0b with %0d stored, %0d credits, phase %0b", dut.issue,
                     stored_records.size(), credit, phase));
    end
    if (!rst && stored_records.size() > 0 && credit == 0) begin
      credit_stalls++;
    end
    if (!rst && stored_records.size() > 0 && credit > 0 && !should_read) begin
      parity_waits++;
    end
  endtask

  task automatic drive(input int cycle);
    int returned;

    // the intake never offers a write the buffer cannot hold
    write_valid = !rst && ($urandom_range(99) < write_percent) && held < DEPTH;
`ifdef FAULT_FULL
    if (stored_records.size() == DEPTH && !rst) begin
      write_valid = 1'b1;
    end
`endif
    for (int word = 0; word < 9; word++) begin
      write_data[32*word +: 32] = $urandom;
    end

    returned = 0;
    for (int slot = 0; slot < 2; slot++) begin
      if (queue_held > returned && $urandom_range(99) < return_percent) begin
        returned++;
      end
    end
`ifdef FAULT_CREDIT
    if (cycle == 10500 && queue_held > returned && returned < 2) begin
      returned++;
      queue_held++;
    end
`endif
    queue_release = rst ? 2'd0 : 2'(returned);
  endtask

  logic before_read = 1'b0;
  int   collide_cycle = -1;
  logic [7:0] forced_index;

  // padding above the record must be stored as zero
  task automatic check_padding();
    for (int address = 0; address < 128; address++) begin
      if (dut.g_bank[0].g_column[4].u_sram.u_macro.memory[address][63:16] != '0
          || dut.g_bank[1].g_column[4].u_sram.u_macro.memory[address][63:16] != '0) begin
        fail($sformatf("padding bits not zero at address %0d", address));
      end
    end
  endtask

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= 2) begin
        check_edge(before_read);
      end

      // reset for a few cycles now and then
      if (cycle == 4 || cycle % 5000 == 4321) begin
        rst = 1'b0;
      end else if (cycle % 5000 == 4300 && cycle > 5000) begin
        rst = 1'b1;
        reset_events++;
      end

      // phases: queue stalled, balanced, writes scarce, all open
      case ((cycle / 2500) % 4)
        0: begin write_percent = 80; return_percent = 3; end
        1: begin write_percent = 60; return_percent = 60; end
        2: begin write_percent = 20; return_percent = 90; end
        default: begin write_percent = 100; return_percent = 100; end
      endcase

      drive(cycle);
      check_read();
      before_read = should_read;
`ifdef FAULT_BANK
      // the second read is sent to the bank and address of the first
      if (cycle == 17600) begin
        forced_index = dut.read_index;
        force dut.second_index = forced_index;
      end else if (cycle == 17601) begin
        release dut.second_index;
      end
`endif
`ifdef FAULT_COLLIDE
      // once, the second read is sent to the address being written, in the bank the first read leaves free
      if (collide_cycle < 0 && cycle >= 17600 && write_valid && dut.second_issue
          && !(dut.issue && dut.read_index[0] == dut.write_index[0])) begin
        forced_index = dut.write_index;
        force dut.second_index = forced_index;
        collide_cycle = cycle;
      end else if (collide_cycle == cycle - 1) begin
        release dut.second_index;
      end
`endif
    end

    check_padding();
    $display("written %0d, issued %0d, received %0d and %0d, cycles stalled on credit %0d, on parity %0d, most queue entries %0d, resets %0d",
             written, issued, received, second_received, credit_stalls, parity_waits, most_queue, reset_events);
    if (credit_stalls == 0 || most_queue < DEPTH || reset_events == 0) begin
      fail("credits were never exhausted or no reset in traffic");
    end
    if (errors != 0) begin
      $display("FAIL curve_buffer_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS curve_buffer_tb");
    $finish;
  end

endmodule
