`timescale 1ps/1ps

module tess_xsim_tb;

  localparam int CORE_PERIOD = 690;
  localparam int RING_PERIOD = 5000;
  localparam int RING_OFFSET = 1730;
  localparam int RESET_RING_CYCLES = 8;
  localparam int SETTLE_RING_CYCLES = 4;
  localparam int READY_TIMEOUT_RING_CYCLES = 100;
  localparam int IDLE_CORE_CYCLES = 300;
  localparam int DRAIN_CORE_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_SNAPSHOT = 3'd2;
  localparam logic [3:0] REG_CURVES = 4'd3;
  localparam logic [3:0] REG_VERTICES = 4'd4;
  localparam logic [3:0] REG_STATUS = 4'd6;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic         cin_valid;
  logic         cin_ready;
  logic [255:0] cin_data;
  logic [15:0]  cin_tag;
  logic         vout_valid;
  logic         vout_ready;
  logic [255:0] vout_data;
  logic [3:0]   vout_mask;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  tess dut (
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #RING_OFFSET;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // results
  int checks = 0;
  int failures = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XSIM FAIL at %0t ps: %s", $time, message);
    end
  endfunction

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // control outputs known from the reset on, and the data that valid qualifies known with it.
  // Data outputs and scan_out show registers without reset, so they may stay unknown while idle
  always @(negedge core_clk) begin
    if (checking) begin
      expect_true(!$isunknown(cin_ready), $sformatf("cin_ready is %b", cin_ready));
      expect_true(!$isunknown(vout_valid), $sformatf("vout_valid is %b", vout_valid));
      expect_true(!$isunknown(vout_mask), $sformatf("vout_mask is %b", vout_mask));
      if (vout_valid === 1'b1) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (vout_mask[slot] === 1'b1) begin
            expect_true(!$isunknown(vout_data[64*slot +: 64]),
                        $sformatf("vout_data slot %0d is %h", slot, vout_data[64*slot +: 64]));
          end
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      expect_true(!$isunknown(ring_out_valid), $sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        expect_true(!$isunknown(ring_out_data), $sformatf("ring_out_data is %h with ring_out_valid high", ring_out_data));
      end
    end
  end

  // east port: vout_ready stays high, so a beat seen valid before an edge leaves at that edge
  logic [63:0] vertices[$];
  int beats = 0;

  always @(negedge core_clk) begin
    if (checking && vout_valid === 1'b1 && vout_ready === 1'b1) begin
      beats++;
      for (int slot = 0; slot < 4; slot++) begin
        if (vout_mask[slot] === 1'b1) begin
          vertices.push_back(vout_data[64*slot +: 64]);
        end
      end
    end
  end

  // ring port
  logic [47:0] responses[$];

  always @(negedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      responses.push_back(ring_out_data);
    end
  end

  function automatic logic [47:0] ring_word(logic [2:0] opcode, logic [3:0] hops, logic [3:0] address, logic [31:0] data);
    return {opcode, 1'b0, hops, address, 4'b0, data};
  endfunction

  task automatic ring_send(logic [47:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // one command, and the word that comes back for it
  task automatic ring_command(logic [47:0] word, output logic [47:0] answer);
    int earlier;
    earlier = responses.size();
    ring_send(word);
    repeat (4) @(negedge ring_clk);
    if (responses.size() != earlier + 1) begin
      fail($sformatf("ring word %h gave %0d words", word, responses.size() - earlier));
      answer = 'x;
    end else begin
      answer = responses[earlier];
    end
  endtask

  // west port: cin_ready as seen before an edge decides the transfer at that edge
  task automatic send_curve(logic [255:0] data, logic [15:0] tag);
    bit accepted;
    @(negedge core_clk);
    cin_valid = 1'b1;
    cin_data = data;
    cin_tag = tag;
    do begin
      accepted = cin_ready === 1'b1;
      @(negedge core_clk);
    end while (!accepted);
    cin_valid = 1'b0;
    cin_data = '0;
    cin_tag = '0;
  endtask

  function automatic logic [47:0] point(int x, int y);
    return {24'(y), 24'(x)};
  endfunction

  function automatic logic [255:0] cubic(logic [47:0] p0, logic [47:0] p1, logic [47:0] p2, logic [47:0] p3);
    return {47'b0, 1'b0, 16'b0, p3, p2, p1, p0};
  endfunction

  function automatic logic [255:0] conic(logic [47:0] p0, logic [47:0] p1, logic [47:0] p2, logic [15:0] weight);
    return {47'b0, 1'b1, weight, 48'b0, p2, p1, p0};
  endfunction

  // the vertices of one curve: both end points exact, and a count from the exact one to one above it
  task automatic check_curve(string name, logic [15:0] tag, logic [47:0] first, logic [47:0] last,
                             int least, int most, inout int next);
    int count;
    count = 0;
    while (next + count < vertices.size() && vertices[next + count][63:48] === tag) begin
      count++;
    end
    expect_true(count >= least + 1 && count <= most + 1,
                $sformatf("%s: %0d vertices, where %0d to %0d are due", name, count, least + 1, most + 1));
    if (count > 0) begin
      expect_true(vertices[next][47:0] === first, $sformatf("%s: first vertex %h, not %h", name, vertices[next][47:0], first));
      expect_true(vertices[next + count - 1][47:0] === last,
                  $sformatf("%s: last vertex %h, not %h", name, vertices[next + count - 1][47:0], last));
    end
    $display("xsim: %s, tag %h: %0d vertices", name, tag, count);
    next += count;
  endtask

  // reset, idle, three curves and the ring's view of them
  logic [47:0] answer;
  logic [47:0] forwarded;
  int ready_wait;
  int next;

  localparam logic [47:0] LINE0 = 48'h000000_000000;
  localparam logic [47:0] LINE3 = 48'h000300_000c00;
  localparam logic [47:0] CUBIC0 = 48'h000000_000000;
  localparam logic [47:0] CUBIC3 = 48'h0003e8_000600;
  localparam logic [47:0] CONIC0 = 48'h000000_000000;
  localparam logic [47:0] CONIC2 = 48'h000000_0007d0;

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cin_valid = 1'b0;
    cin_data = '0;
    cin_tag = '0;
    vout_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // both resets together, with both clocks running; the outputs are checked from the point where
    // the resets have taken effect
    repeat (SETTLE_RING_CYCLES) @(negedge ring_clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES - SETTLE_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // the reset set crosses to the core, then the intake opens
    ready_wait = 0;
    while (cin_ready !== 1'b1 && ready_wait < READY_TIMEOUT_RING_CYCLES) begin
      @(negedge ring_clk);
      ready_wait++;
    end
    expect_true(cin_ready === 1'b1, $sformatf("cin_ready not high %0d ring cycles after the resets", ready_wait));
    if (cin_ready === 1'b1) begin
      $display("xsim: cin_ready high %0d ring cycles after the resets", ready_wait);
    end

    repeat (IDLE_CORE_CYCLES) @(negedge core_clk);
    expect_true(beats == 0, $sformatf("%0d beats while idle", beats));

    ring_command(ring_word(OP_READ, 4'd0, REG_STATUS, 32'b0), answer);
    expect_true(answer === {ring_word(OP_READ, 4'd0, REG_STATUS, 32'b0) | 48'h1000_0000_0000},
                $sformatf("STATUS read after the resets gave %h", answer));
    forwarded = ring_word(OP_READ, 4'd2, REG_STATUS, 32'h1234_5678);
    ring_command(forwarded, answer);
    expect_true(answer === ring_word(OP_READ, 4'd1, REG_STATUS, 32'h1234_5678),
                $sformatf("command for the next node forwarded as %h", answer));

    // a straight cubic counts 1, a bent one 4 and a conic of weight 1 counts 3, each with one spare
    send_curve(cubic(LINE0, point(1024, 256), point(2048, 512), LINE3), 16'ha001);
    send_curve(cubic(CUBIC0, point(512, 0), point(1024, 1000), CUBIC3), 16'ha002);
    send_curve(conic(CONIC0, point(1000, 1000), CONIC2, 16'h4000), 16'ha003);
    repeat (DRAIN_CORE_CYCLES) @(negedge core_clk);

    next = 0;
    check_curve("straight cubic", 16'ha001, LINE0, LINE3, 1, 2, next);
    check_curve("bent cubic", 16'ha002, CUBIC0, CUBIC3, 4, 5, next);
    check_curve("conic", 16'ha003, CONIC0, CONIC2, 3, 4, next);
    expect_true(next == vertices.size(), $sformatf("%0d vertices in all, %0d of them in the three curves", vertices.size(), next));

    // the counters through a snapshot
    ring_command(ring_word(OP_SNAPSHOT, 4'd0, 4'd0, 32'b0), answer);
    repeat (8) @(negedge ring_clk);
    ring_command(ring_word(OP_READ, 4'd0, REG_CURVES, 32'b0), answer);
    expect_true(answer[32] === 1'b1 && answer[31:0] === 32'd3, $sformatf("CURVES read as %h", answer));
    ring_command(ring_word(OP_READ, 4'd0, REG_VERTICES, 32'b0), answer);
    expect_true(answer[31:0] === 32'(vertices.size()), $sformatf("VERTICES read as %h, %0d seen", answer, vertices.size()));

    repeat (IDLE_CORE_CYCLES) @(negedge core_clk);

    $display("xsim: %0d beats, %0d vertices, %0d ring words", beats, vertices.size(), responses.size());
    $display("xsim: %0d checks passed, %0d failed", checks - failures, failures);
    if (failures > 0) begin
      $error("xsim: %0d checks failed", failures);
    end
    $finish;
  end

  // a run that hangs fails
  initial begin
    #(400 * RING_PERIOD);
    $display("xsim: %0d checks passed, %0d failed, then a time-out", checks - failures, failures);
    $error("xsim: time-out");
    $finish;
  end

endmodule
