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

  always #5 clk = ~clk;

  tess_curve_buffer dut (
    .clk           (clk),
    .rst           (rst),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .queue_release (queue_release),
    .release_entry (release_entry),
    .out_valid     (out_valid),
    .out_record    (out_record)
  );

  int errors = 0;
  int written = 0;
  int issued = 0;
  int received = 0;
  int credit_stalls = 0;
  int reset_events = 0;

  // model of the buffer and of the queue behind it
  logic [RECORD_BITS-1:0] stored_records [$];
  int                     credit = DEPTH;
  int                     queue_held = 0;
  int                     most_queue = 0;
  logic                   expect_valid [LATENCY];
  logic [RECORD_BITS-1:0] expect_record [LATENCY];

  int write_percent = 50;
  int return_percent = 50;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0t: %s", $time / 10, message);
    end
  endtask

  // after a rising edge, with the inputs it sampled still applied
  task automatic check_edge(input logic before_release);
    if (rst) begin
      stored_records.delete();
      credit = DEPTH;
      queue_held = 0;
      for (int stage = 0; stage < LATENCY; stage++) begin
        expect_valid[stage] = 1'b0;
      end
      if (out_valid) begin
        fail("out_valid high after an edge in reset");
      end
      return;
    end

    // record delivered a fixed time after its read
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expect_valid[stage] = expect_valid[stage - 1];
      expect_record[stage] = expect_record[stage - 1];
    end
    expect_valid[0] = before_release;
    if (before_release) begin
      expect_record[0] = stored_records.pop_front();
      issued++;
      credit--;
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
      written++;
`ifdef FAULT_DATA
      if (written == 500) begin
        stored_records[$][271] = ~stored_records[$][271];
      end
`endif
    end
    credit += int'(queue_release);
    queue_held -= int'(queue_release);

    if (stored_records.size() > DEPTH) begin
      fail("model holds more than the buffer depth");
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

  // the read rule: oldest stored record, while a credit is held
  task automatic check_read();
    logic should_read;

    should_read = stored_records.size() > 0 && credit > 0;
    if (release_entry != should_read) begin
      fail($sformatf("release_entry %0b with %0d stored and %0d credits", release_entry, stored_records.size(), credit));
    end
    if (!rst && stored_records.size() > 0 && credit == 0) begin
      credit_stalls++;
    end
  endtask

  task automatic drive(input int cycle);
    int returned;

    // the intake never offers a write the buffer cannot hold
    write_valid = !rst && ($urandom_range(99) < write_percent) && stored_records.size() < DEPTH;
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

  logic before_release = 1'b0;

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
        check_edge(before_release);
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
      before_release = release_entry;
    end

    check_padding();
    $display("written %0d, issued %0d, received %0d, cycles stalled on credit %0d, most queue entries %0d, resets %0d",
             written, issued, received, credit_stalls, most_queue, reset_events);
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
