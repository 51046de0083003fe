module intake_tb;

  import tess_pkg::*;

  localparam int DEPTH = 256;
  localparam int CYCLES = 40000;

  logic                   clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   rst_port;
  logic                   rst;
  logic                   cin_valid = 1'b0;
  logic                   cin_ready;
  logic [255:0]           cin_data = '0;
  logic [15:0]            cin_tag = '0;
  logic                   accept_enable = 1'b0;
  logic                   buffer_release = 1'b0;
  logic                   record_valid;
  logic [RECORD_BITS-1:0] record_data;
  logic                   intake_rst_port;

  always #5 clk = ~clk;

  tess_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (1'b0),
    .rst       (rst_port)
  );

  always_ff @(posedge clk) begin
    rst <= rst_port;
  end

`ifdef FAULT_RESET
  assign intake_rst_port = 1'b0;
`else
  assign intake_rst_port = rst_port;
`endif

  tess_intake dut (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (intake_rst_port),
    .cin_valid      (cin_valid),
    .cin_ready      (cin_ready),
    .cin_data       (cin_data),
    .cin_tag        (cin_tag),
    .accept_enable  (accept_enable),
    .buffer_release (buffer_release),
    .record_valid   (record_valid),
    .record_data    (record_data)
  );

  int errors = 0;
  int transfers = 0;
  int delivered = 0;
  int lost = 0;
  int reset_events = 0;
  int buffered = 0;
  int most_buffered = 0;

  // values seen in the cycle before the last rising edge
  logic                   before_ready = 1'b0;
  logic                   before_rst = 1'b1;
  logic                   before_rst_port = 1'b1;
  logic                   before_record_valid = 1'b0;
  logic                   expect_valid = 1'b0;
  logic [RECORD_BITS-1:0] expect_data;

  // stimulus settings, changed by phase
  int valid_percent = 50;
  int release_percent = 50;
  int enable_percent = 100;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0t: %s", $time / 10, message);
    end
  endtask

  task automatic check_edge();
    logic transfer;

    transfer = cin_valid & before_ready;

    // reset at the port
    if (transfer && before_rst) begin
      fail("transfer while the intake is in reset");
    end
    if ((before_rst || before_rst_port) && cin_ready) begin
      fail("cin_ready high after an edge with reset");
    end
    if (!accept_enable && cin_ready) begin
      fail("cin_ready high after an edge with accept_enable low");
    end

    // record stream, two edges after the transfer
    if (before_rst) begin
      if (record_valid) begin
        fail("record_valid high after an edge in reset");
      end
      if (expect_valid) begin
        lost++;
      end
    end else if (record_valid != expect_valid) begin
      fail($sformatf("record_valid %0b, expected %0b", record_valid, expect_valid));
    end else if (record_valid && record_data != expect_data) begin
      fail("record data differs");
    end
    if (record_valid) begin
      delivered++;
    end

    expect_valid = transfer;
    expect_data = {cin_tag, cin_data};
    if (transfer) begin
      transfers++;
`ifdef FAULT_DATA
      if (transfers == 100) begin
        expect_data[37] = ~expect_data[37];
      end
`endif
    end

    // curve buffer occupancy
    if (before_rst) begin
      buffered = 0;
    end else begin
      buffered += int'(before_record_valid) - int'(buffer_release);
    end
    if (buffered > DEPTH) begin
      fail($sformatf("curve buffer overflow, %0d records", buffered));
    end
    if (buffered < 0) begin
      fail("release from an empty buffer");
    end
    if (buffered > most_buffered) begin
      most_buffered = buffered;
    end

    // no needless stall
    if (!before_rst && !before_rst_port && accept_enable && buffered + 2 < DEPTH && !cin_ready) begin
      fail($sformatf("cin_ready low with %0d records buffered", buffered));
    end

  endtask

  task automatic remember();
    before_ready = cin_ready;
    before_rst = rst;
    before_rst_port = rst_port;
    before_record_valid = record_valid;
  endtask

  logic empty_released = 1'b0;
  int reset_offset = 0;
  int reset_length = 0;

  task automatic drive(input int cycle);
    int offset;
    logic extra_release;

    // one core reset of 4 to 12 cycles in every phase after the first
    offset = cycle % 2500;
    if (offset == 0) begin
      reset_offset = 500 + $urandom_range(1500);
      reset_length = 4 + $urandom_range(8);
    end
    if (cycle < 12) begin
      core_rst_n = 1'b0;
    end else if (cycle > 2500 && offset == reset_offset) begin
      core_rst_n = 1'b0;
      reset_events++;
    end else if (offset == reset_offset + reset_length) begin
      core_rst_n = 1'b1;
    end else if (cycle == 12) begin
      core_rst_n = 1'b1;
    end

    // nothing is offered before the first reset reaches the intake
    cin_valid = (cycle >= 16) && ($urandom_range(99) < valid_percent);
    for (int word = 0; word < 8; word++) begin
      cin_data[32*word +: 32] = $urandom;
    end
    cin_tag = 16'($urandom);
    if ($urandom_range(199) == 0) begin
      accept_enable = ($urandom_range(99) < enable_percent);
    end

    // the fault releases a record that the buffer still holds
    extra_release = 1'b0;
`ifdef FAULT_RELEASE
    extra_release = (cycle == 10100);
`endif
    buffer_release = (buffered > 0) && (extra_release || $urandom_range(99) < release_percent);
`ifdef FAULT_EMPTY
    if (cycle > 2600 && buffered == 0 && !rst && !empty_released) begin
      buffer_release = 1'b1;
      empty_released = 1'b1;
    end
`endif
    if (extra_release) begin
      buffered++;
    end
  endtask

  // reset comes through the synchronizer, so the unit state is random until it arrives
  initial begin
    $assertoff;
    accept_enable = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == 4) begin
        $asserton;
      end
      if (cycle >= 4) begin
        check_edge();
      end
      remember();

      // phases: fill, drain, random, saturate
      case ((cycle / 2500) % 4)
        0: begin valid_percent = 90; release_percent = 5; enable_percent = 95; end
        1: begin valid_percent = 30; release_percent = 90; enable_percent = 95; end
        2: begin valid_percent = 60; release_percent = 55; enable_percent = 80; end
        default: begin valid_percent = 100; release_percent = 100; enable_percent = 100; end
      endcase

      drive(cycle);
    end

    $display("transfers %0d, delivered %0d, lost to reset %0d, resets %0d, most buffered %0d",
             transfers, delivered, lost, reset_events, most_buffered);
    if (transfers != delivered + lost + int'(expect_valid)) begin
      fail("transfers and delivered records do not balance");
    end
    if (most_buffered < DEPTH) begin
      fail($sformatf("buffer never filled (most %0d)", most_buffered));
    end
    if (reset_events < 10 || lost == 0) begin
      fail("no record was lost to a reset in traffic");
    end
    if (errors != 0) begin
      $display("FAIL intake_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS intake_tb");
    $finish;
  end

endmodule
