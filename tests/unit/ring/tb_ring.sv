`timescale 1ps/1fs

module tb_ring;

  localparam realtime RING_HALF = 2500.0;
  localparam realtime CORE_HALF = 344.8275;
  localparam realtime CORE_RESET_LENGTH = 20000.0;

  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_SNAPSHOT = 3'd2;

  localparam logic [3:0] ADDR_TOLERANCE = 4'd0;
  localparam logic [3:0] ADDR_CLAMP = 4'd1;
  localparam logic [3:0] ADDR_ENABLE = 4'd2;
  localparam logic [3:0] ADDR_CURVES = 4'd3;
  localparam logic [3:0] ADDR_VERTICES = 4'd4;
  localparam logic [3:0] ADDR_STALLS = 4'd5;
  localparam logic [3:0] ADDR_STATUS = 4'd6;

  localparam logic [28:0] RESET_SET = {2'b11, 11'h400, 16'h0040};

  // transfer counts as documented, checked by the latency test
  localparam int WRITE_TO_REQUEST = 1;
  localparam int REQUEST_TO_CAPTURE = 3;
  localparam int CAPTURE_TO_APPLY = 10;
  localparam int ACK_TO_RELEASE = 3;
  localparam int RELEASE_TO_ACK_LOW = 3;
  localparam int ACK_LOW_TO_IDLE = 3;
  localparam int CONFIG_BUSY = 7;
  localparam int SNAPSHOT_TO_ACK = 3;
  localparam int SNAPSHOT_COMPLETE = 3;
  localparam int SNAPSHOT_BUSY = 6;
  localparam int RESET_TO_REQUEST = 2;
  localparam int SNAPSHOT_READ_DISTANCE = 4;
  localparam int SNAPSHOT_REPEAT_DISTANCE = 7;

  string test_name;
  int    errors = 0;
  bit    checking = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $realtime, message);
    if (errors >= 20) begin
      $display("FAIL %s: stopped after %0d errors", test_name, errors);
      $fatal(1);
    end
  endfunction

  // clocks
  logic    ring_clk = 1'b0;
  logic    core_clk = 1'b0;
  realtime core_stretch = 0.0;
  realtime core_start;

  initial begin
    forever begin
      #(RING_HALF);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    core_start = real'($urandom_range(0, 689999)) / 1000.0;
    #(core_start);
    forever begin
      #(CORE_HALF + core_stretch);
      core_stretch = 0.0;
      core_clk = ~core_clk;
    end
  end

  // stretch one core half cycle to move the phase between the clocks
  task automatic shift_phase();
    core_stretch = real'($urandom_range(0, 689654)) / 1000.0;
  endtask

  // design
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        rst_port;
  logic        rst;
  logic        config_request;
  logic [28:0] config_data;
  logic        config_ack;
  logic        snapshot_request;
  logic        snapshot_ack;
  logic        config_request_core;
  logic        snapshot_request_core;
  logic        config_ack_ring;
  logic        snapshot_ack_ring;
  logic [95:0] snapshot_data_ring;
  logic [95:0] snapshot_data;
  logic        curve_accepted = 1'b0;
  logic [2:0]  vertices_sent = 3'd0;
  logic        east_stall = 1'b0;
  logic        cfg_valid;
  logic        cfg_tol_zero;
  logic [23:0] cfg_itol;
  logic [10:0] cfg_clamp;
  logic        cfg_intake_enable;
  logic        cfg_gate_enable;

  // crossing delays, used by the late_ack test only: a transport delay on each request into the
  // core and on each acknowledge and the snapshot into the ring node, within the constraints'
  // bounds of one core_clk period into the core and one ring_clk period out of it
  bit          crossing_delayed = 1'b0;
  realtime     request_delay = 0.0;
  realtime     ack_delay = 0.0;
  logic        config_request_late = 1'b0;
  logic        snapshot_request_late = 1'b0;
  logic        config_ack_late = 1'b0;
  logic        snapshot_ack_late = 1'b0;
  logic [95:0] snapshot_data_late = '0;

  always @(config_request) config_request_late <= #(request_delay) config_request;
  always @(snapshot_request) snapshot_request_late <= #(request_delay) snapshot_request;
  always @(config_ack) config_ack_late <= #(ack_delay) config_ack;
  always @(snapshot_ack) snapshot_ack_late <= #(ack_delay) snapshot_ack;
  always @(snapshot_data) snapshot_data_late <= #(ack_delay) snapshot_data;

  assign config_request_core = crossing_delayed ? config_request_late : config_request;
  assign snapshot_request_core = crossing_delayed ? snapshot_request_late : snapshot_request;
  assign config_ack_ring = crossing_delayed ? config_ack_late : config_ack;
  assign snapshot_ack_ring = crossing_delayed ? snapshot_ack_late : snapshot_ack;
  assign snapshot_data_ring = crossing_delayed ? snapshot_data_late : snapshot_data;

  tess_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (1'b0),
    .rst       (rst_port)
  );

  always @(posedge core_clk) begin
    rst <= rst_port;
  end

  tess_config u_config (
    .clk               (core_clk),
    .rst               (rst),
    .config_request    (config_request_core),
    .config_data       (config_data),
    .config_ack        (config_ack),
    .snapshot_request  (snapshot_request_core),
    .snapshot_ack      (snapshot_ack),
    .snapshot_data     (snapshot_data),
    .curve_accepted    (curve_accepted),
    .vertices_sent     (vertices_sent),
    .east_stall        (east_stall),
    .cfg_valid         (cfg_valid),
    .cfg_tol_zero      (cfg_tol_zero),
    .cfg_itol          (cfg_itol),
    .cfg_clamp         (cfg_clamp),
    .cfg_intake_enable (cfg_intake_enable),
    .cfg_gate_enable   (cfg_gate_enable)
  );

  tess_ring_node u_ring_node (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_in_reset    (rst_port),
    .config_request   (config_request),
    .config_data      (config_data),
    .config_ack       (config_ack_ring),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack_ring),
    .snapshot_data    (snapshot_data_ring)
  );

  // reference reciprocals
  logic [23:0] itol_table [65536];
  bit          itol_loaded [65536];

  task automatic load_itol();
    string  path;
    int     file;
    int     count;
    int     tolerance;
    int     value;
    if (!$value$plusargs("itol=%s", path)) begin
      $display("FAIL: no +itol=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    count = 0;
    while ($fscanf(file, "%h %h\n", tolerance, value) == 2) begin
      itol_table[tolerance[15:0]] = value[23:0];
      itol_loaded[tolerance[15:0]] = 1'b1;
      count++;
    end
    $fclose(file);
    if (count != 65535) begin
      $display("FAIL: %s holds %0d reciprocals, not 65535", path, count);
      $fatal(1);
    end
  endtask

  // expected core fields {tol_zero, itol, clamp, intake, gate}
  function automatic logic [37:0] derive(input logic [28:0] set);
    logic [15:0] tolerance;
    logic [10:0] clamp;
    logic [10:0] clamp_limit;
    logic [23:0] itol;
    tolerance = set[15:0];
    clamp = set[26:16];
    if (tolerance != 16'd0 && !itol_loaded[tolerance]) begin
      fail($sformatf("no reference reciprocal for tolerance %04x", tolerance));
    end
    itol = (tolerance == 16'd0) ? 24'd0 : itol_table[tolerance];
    clamp_limit = (clamp == 11'd0 || clamp > 11'd1024) ? 11'd1024 : clamp;
    return {tolerance == 16'd0, itol, clamp_limit, set[27], set[28]};
  endfunction

  function automatic logic [37:0] core_fields();
    return {cfg_tol_zero, cfg_itol, cfg_clamp, cfg_intake_enable, cfg_gate_enable};
  endfunction

  // measured counts
  int measure_min [string];
  int measure_max [string];

  task automatic measure(input string name, input int value);
    if (!measure_min.exists(name) || value < measure_min[name]) begin
      measure_min[name] = value;
    end
    if (!measure_max.exists(name) || value > measure_max[name]) begin
      measure_max[name] = value;
    end
  endtask

  // ring model
  logic [15:0] model_tolerance;
  logic [10:0] model_clamp;
  logic [1:0]  model_enable;
  bit          held_sets [logic [28:0]];
  logic        stage_valid = 1'b0;
  logic [47:0] stage_word;
  logic        expect_valid = 1'b0;
  logic [47:0] expect_word;
  logic [47:0] expect_mask;
  int          ring_edges = 0;
  int          idle_write_edge = -1;
  int          ring_reset_edge = -1;

  function automatic logic [28:0] model_set();
    return {model_enable, model_clamp, model_tolerance};
  endfunction

  task automatic model_reset();
    model_tolerance = 16'h0040;
    model_clamp = 11'h400;
    model_enable = 2'b11;
    held_sets[model_set()] = 1'b1;
  endtask

  task automatic predict(input logic [47:0] word);
    logic [3:0] address;
    expect_word = word;
    expect_mask = '1;
    address = word[39:36];
    if (!word[44] && word[43:40] != 4'd0) begin
      expect_word[43:40] = word[43:40] - 4'd1;
    end else if (!word[44]) begin
      expect_word[44] = 1'b1;
      expect_word[35:33] = 3'b000;
      if (word[47:45] == OP_WRITE && address <= ADDR_ENABLE) begin
        case (address)
          ADDR_TOLERANCE: model_tolerance = word[15:0];
          ADDR_CLAMP: model_clamp = word[10:0];
          default: model_enable = word[1:0];
        endcase
        held_sets[model_set()] = 1'b1;
        if (!u_ring_node.config_busy && !u_ring_node.config_pending && !u_ring_node.core_reset) begin
          idle_write_edge = ring_edges;
        end
      end
      if (word[47:45] == OP_READ) begin
        // snapshot valid, the counters and STATUS are checked where they are known
        expect_word[32:0] = '0;
        expect_mask[32] = 1'b0;
        case (address)
          ADDR_TOLERANCE: expect_word[15:0] = model_tolerance;
          ADDR_CLAMP: expect_word[10:0] = model_clamp;
          ADDR_ENABLE: expect_word[1:0] = model_enable;
          ADDR_CURVES, ADDR_VERTICES, ADDR_STALLS: expect_mask[31:0] = '0;
          ADDR_STATUS: expect_mask[2:0] = '0;
          default: ;
        endcase
      end
    end
  endtask

  // ring side monitors
  logic        request_before = 1'b0;
  logic [28:0] started_set;
  int          config_starts = 0;
  int          request_rise_edge;
  bit          config_live = 1'b0;
  bit          snapshot_live = 1'b0;
  int          ack_rise_ring_edges = 0;
  int          ack_fall_ring_edges = 0;
  int          snapshot_rise_edge;
  int          snapshot_ack_ring_edges = 0;
  int          snapshot_starts = 0;
  int          snapshot_completions = 0;
  logic [47:0] last_response;

  always @(posedge config_ack) begin
    ack_rise_ring_edges = ring_edges;
  end

  always @(negedge config_ack) begin
    ack_fall_ring_edges = ring_edges;
  end

  always @(posedge snapshot_ack) begin
    snapshot_ack_ring_edges = ring_edges;
  end

  always @(posedge ring_clk) begin
    ring_edges++;

    // output of the previous edge
    if (checking && ring_out_valid !== expect_valid) begin
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid));
    end else if (checking && expect_valid && ((ring_out_data ^ expect_word) & expect_mask) != '0) begin
      fail($sformatf("ring word %012x, expected %012x (mask %012x)", ring_out_data, expect_word, expect_mask));
    end
    if (ring_out_valid) begin
      last_response = ring_out_data;
    end

    // configuration set held by the handshake
    if (checking && config_request && !request_before) begin
      started_set = config_data;
      config_starts++;
      if (!held_sets.exists(config_data)) begin
        fail($sformatf("transfer of set %08x that the registers never held", config_data));
      end
    end else if (checking && config_request && config_data !== started_set) begin
      fail("config_data changed while config_request was high");
    end
    request_before = config_request;

    // transfer timing, from the state before this edge
    if (!ring_rst_n || u_ring_node.core_reset) begin
      config_live = 1'b0;
      snapshot_live = 1'b0;
      idle_write_edge = -1;
    end else begin
      if (u_ring_node.config_start) begin
        request_rise_edge = ring_edges;
        config_live = 1'b1;
        if (idle_write_edge >= 0) begin
          measure("write executed to request (ring edges)", ring_edges - idle_write_edge);
        end
        if (ring_reset_edge >= 0) begin
          measure("ring reset to request (ring edges)", ring_edges - ring_reset_edge);
        end
        idle_write_edge = -1;
        ring_reset_edge = -1;
      end
      if (config_live && config_request && u_ring_node.config_acked) begin
        measure("ack rise to request fall (ring edges)", ring_edges - ack_rise_ring_edges);
      end
      if (config_live && u_ring_node.config_busy && !config_request && !u_ring_node.config_acked) begin
        measure("ack fall to busy low (ring edges)", ring_edges - ack_fall_ring_edges);
        measure("configuration busy (ring cycles)", ring_edges - request_rise_edge);
        config_live = 1'b0;
      end
      if (u_ring_node.snapshot_start) begin
        snapshot_rise_edge = ring_edges;
        snapshot_starts++;
        snapshot_live = 1'b1;
      end
      if (snapshot_live && u_ring_node.snapshot_done) begin
        snapshot_completions++;
        measure("snapshot ack rise to copy (ring edges)", ring_edges - snapshot_ack_ring_edges);
        measure("snapshot executed to valid (ring cycles)", ring_edges - snapshot_rise_edge);
      end
      if (snapshot_live && u_ring_node.snapshot_busy && !snapshot_request && !u_ring_node.snapshot_acked) begin
        measure("snapshot busy (ring cycles)", ring_edges - snapshot_rise_edge);
        snapshot_live = 1'b0;
      end
    end

    // model step for this edge
    if (!ring_rst_n) begin
      model_reset();
      ring_reset_edge = ring_edges;
      expect_valid = 1'b0;
      stage_valid = 1'b0;
    end else begin
      expect_valid = stage_valid;
      if (stage_valid) begin
        predict(stage_word);
      end
      stage_valid = ring_in_valid;
      stage_word = ring_in_data;
    end
  end

  // core side model and monitors
  int          activity = 1;
  int          core_edges = 0;
  logic [31:0] model_curves = '0;
  logic [31:0] model_vertices = '0;
  logic [31:0] model_stalls = '0;
  logic [95:0] counters_before = '0;
  logic [95:0] acked_snapshot = '0;
  logic        rst_before = 1'b0;
  logic        config_ack_before = 1'b0;
  logic        snapshot_ack_before = 1'b0;
  logic [95:0] snapshot_data_before;
  logic [37:0] fields_before;
  logic        valid_before = 1'b0;
  int          applies = 0;
  int          request_core_edges = 0;
  int          capture_core_edge = 0;
  int          release_core_edges = 0;
  int          snapshot_core_edges = 0;
  bit          applied_tolerance [65536];
  logic [31:0] request_samples = '0;
  logic [31:0] snapshot_samples = '0;

  always @(posedge config_request_core) begin
    request_core_edges = core_edges;
  end

  always @(negedge config_request_core) begin
    release_core_edges = core_edges;
  end

  always @(posedge snapshot_request_core) begin
    snapshot_core_edges = core_edges;
  end

  always @(posedge core_clk) begin
    core_edges++;

    // what the previous edge did
    if (!checking) begin
    end else if (rst_before) begin
      if (config_ack || snapshot_ack || cfg_valid || cfg_intake_enable || cfg_gate_enable) begin
        fail("acknowledge or configuration still set after a core reset edge");
      end
    end else if (cfg_valid && !valid_before && !(config_ack && !config_ack_before)) begin
      fail("cfg_valid rose without an acknowledge");
    end
    if (!checking) begin
    end else if (config_ack && !config_ack_before) begin
      applies++;
      measure("capture to apply (core edges)", core_edges - 1 - capture_core_edge);
      if (!cfg_valid) begin
        fail("configuration acknowledged without cfg_valid");
      end
      if (core_fields() !== derive(started_set)) begin
        fail($sformatf("applied %010x, expected %010x for set %08x", core_fields(), derive(started_set), started_set));
      end
      applied_tolerance[started_set[15:0]] = 1'b1;
      if (request_samples[CAPTURE_TO_APPLY + 2:2] != '1) begin
        fail("configuration acknowledged for a request that fell before the set was applied");
      end
    end else if (core_fields() !== fields_before) begin
      if (core_fields() !== {fields_before[37:2], 2'b00} || !rst_before) begin
        fail("configuration outputs changed without an acknowledge");
      end
    end
    if (checking && !config_ack && config_ack_before && !rst_before) begin
      measure("request fall to ack fall (core edges)", core_edges - 1 - release_core_edges);
    end
    if (!checking) begin
    end else if (snapshot_ack && !snapshot_ack_before) begin
      measure("snapshot request to ack (core edges)", core_edges - 1 - snapshot_core_edges);
      acked_snapshot = counters_before;
      if (!snapshot_samples[2]) begin
        fail("snapshot acknowledged for a request that had fallen");
      end
      if (snapshot_data !== counters_before) begin
        fail($sformatf("snapshot %024x, counters were %024x", snapshot_data, counters_before));
      end
    end else if (snapshot_ack && snapshot_ack_before && snapshot_data !== snapshot_data_before) begin
      fail("snapshot_data changed while snapshot_ack was high");
    end

    // what this edge does
    if (u_config.config_rise && !rst) begin
      capture_core_edge = core_edges;
      measure("request rise to capture (core edges)", core_edges - request_core_edges);
    end
    rst_before = rst;
    config_ack_before = config_ack;
    valid_before = cfg_valid;
    snapshot_ack_before = snapshot_ack;
    snapshot_data_before = snapshot_data;
    fields_before = core_fields();
    counters_before = {model_stalls, model_vertices, model_curves};
    request_samples = {request_samples[30:0], config_request_core};
    snapshot_samples = {snapshot_samples[30:0], snapshot_request_core};
    if (rst) begin
      model_curves = '0;
      model_vertices = '0;
      model_stalls = '0;
    end else begin
      model_curves = model_curves + 32'(curve_accepted);
      model_vertices = model_vertices + 32'(vertices_sent);
      model_stalls = model_stalls + 32'(east_stall);
    end

    // counter events for the next edge
    curve_accepted <= (activity != 0) && ($urandom_range(0, 3) == 0);
    vertices_sent <= (activity != 0) ? 3'($urandom_range(0, 4)) : 3'd0;
    east_stall <= (activity != 0) && ($urandom_range(0, 7) == 0);
  end

  // ring driver, inputs change 1 ps after an edge
  function automatic logic [47:0] command(input logic [2:0] opcode, input logic [3:0] hops,
                                          input logic [3:0] address, input logic [31:0] data);
    return {opcode, 1'b0, hops, address, 4'b0000, data};
  endfunction

  task automatic drive(input logic valid, input logic [47:0] word);
    #1;
    ring_in_valid = valid;
    ring_in_data = word;
    @(posedge ring_clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, 48'({$urandom, $urandom}));
    end
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] value);
    drive(1'b1, command(OP_WRITE, 4'd0, address, value));
  endtask

  task automatic snapshot();
    drive(1'b1, command(OP_SNAPSHOT, 4'd0, 4'($urandom), $urandom));
  endtask

  // a read leaves the node two edges after it enters
  task automatic read_register(input logic [3:0] address, output logic [32:0] value);
    drive(1'b1, command(OP_READ, 4'd0, address, $urandom));
    drive(1'b0, '0);
    #1;
    value = ring_out_data[32:0];
  endtask

  task automatic ring_reset();
    #1;
    ring_rst_n = 1'b0;
    drive(1'b1, 48'({$urandom, $urandom}));
    #1;
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    core_rst_n = 1'b1;
  endtask

  task automatic random_set();
    write_register(ADDR_TOLERANCE, $urandom);
    write_register(ADDR_CLAMP, $urandom);
    write_register(ADDR_ENABLE, $urandom);
  endtask

  // wait for both handshakes to finish, then check the core holds the ring's set
  task automatic settle();
    int cycles;
    logic [32:0] status;
    cycles = 0;
    idle(2);
    while (cycles < 200 && (u_ring_node.config_busy || u_ring_node.config_pending || u_ring_node.snapshot_busy
                            || u_ring_node.core_reset || rst_port || config_ack || snapshot_ack
                            || config_ack_ring || snapshot_ack_ring || config_request_core !== config_request
                            || snapshot_request_core !== snapshot_request)) begin
      idle(1);
      cycles++;
    end
    if (cycles >= 200) begin
      fail("handshakes did not settle within 200 ring cycles");
    end
    if (!cfg_valid || core_fields() !== derive(model_set())) begin
      fail($sformatf("core holds %010x (valid %b), ring registers give %010x", core_fields(), cfg_valid,
                     derive(model_set())));
    end
    read_register(ADDR_STATUS, status);
    if (status[2:1] != 2'b00) begin
      fail($sformatf("STATUS %x after the transfers settled", status[2:0]));
    end
  endtask

  task automatic check_snapshot(input logic valid, input logic [95:0] expected);
    logic [32:0] value;
    for (int i = 0; i < 3; i++) begin
      read_register(4'(ADDR_CURVES + i), value);
      if (value[32] !== valid || (valid && value[31:0] !== expected[32 * i +: 32])) begin
        fail($sformatf("counter %0d reads %09x, expected valid %b value %08x", i, value, valid,
                       expected[32 * i +: 32]));
      end
    end
  endtask

  // tests
  task automatic test_access();
    logic [32:0] value;
    for (int round = 0; round < 40; round++) begin
      shift_phase();
      repeat ($urandom_range(1, 12)) begin
        case ($urandom_range(0, 3))
          0: write_register(4'($urandom), $urandom);
          1: write_register(4'($urandom_range(0, 2)), $urandom);
          2: begin
            write_register(4'($urandom_range(0, 2)), $urandom);
            drive(1'b1, command(OP_READ, 4'd0, 4'($urandom_range(0, 2)), $urandom));
          end
          default: drive(1'b1, command(OP_READ, 4'd0, 4'($urandom), $urandom));
        endcase
        idle($urandom_range(0, 2));
      end
      settle();
      for (int address = 0; address < 16; address++) begin
        read_register(4'(address), value);
      end
    end
  endtask

  task automatic test_burst();
    for (int round = 0; round < 300; round++) begin
      shift_phase();
      repeat ($urandom_range(1, 8)) begin
        write_register(4'($urandom_range(0, 2)), $urandom);
      end
      if ($urandom_range(0, 2) == 0) begin
        settle();
      end else begin
        idle($urandom_range(0, 12));
      end
    end
  endtask

  task automatic test_snapshot();
    logic [95:0] previous;
    logic [32:0] value;
    check_snapshot(1'b0, '0);
    snapshot();
    idle(8);
    check_snapshot(1'b1, acked_snapshot);
    // reads at each distance after the command
    for (int distance = 1; distance <= 9; distance++) begin
      for (int round = 0; round < 4; round++) begin
        shift_phase();
        settle();
        previous = acked_snapshot;
        snapshot();
        idle(distance - 1);
        read_register(4'(ADDR_CURVES + round % 3), value);
        if (distance >= SNAPSHOT_READ_DISTANCE) begin
          if (value !== {1'b1, acked_snapshot[32 * (round % 3) +: 32]}) begin
            fail($sformatf("counter read %0d cycles after a snapshot gives %09x, expected %08x", distance,
                           value, acked_snapshot[32 * (round % 3) +: 32]));
          end
        end else begin
          if (value !== {1'b1, previous[32 * (round % 3) +: 32]}) begin
            fail($sformatf("counter read %0d cycles after a snapshot gives %09x, expected the previous %08x",
                           distance, value, previous[32 * (round % 3) +: 32]));
          end
        end
        idle(8);
        check_snapshot(1'b1, acked_snapshot);
        if (acked_snapshot === previous) begin
          fail("snapshot did not change the counters");
        end
      end
    end
    // a second command while busy
    for (int distance = 1; distance <= 9; distance++) begin
      int starts;
      settle();
      starts = snapshot_completions;
      snapshot();
      idle(distance - 1);
      snapshot();
      idle(10);
      if (snapshot_completions - starts != ((distance >= SNAPSHOT_REPEAT_DISTANCE) ? 2 : 1)) begin
        fail($sformatf("two snapshots %0d cycles apart completed %0d times", distance, snapshot_completions - starts));
      end
      check_snapshot(1'b1, acked_snapshot);
    end
  endtask

  // a command of each kind in each of the first five cycles after a ring reset
  task automatic test_ring_reset();
    logic [32:0] value;
    logic [47:0] word;
    for (int kind = 0; kind < 5; kind++) begin
      for (int delay = 0; delay < 5; delay++) begin
        for (int round = 0; round < 3; round++) begin
          shift_phase();
          random_set();
          idle($urandom_range(0, 3));
          if ($urandom_range(0, 1) == 1) begin
            snapshot();
          end
          idle($urandom_range(0, 6));
          ring_reset();
          idle(delay);
          case (kind)
            0: write_register(4'($urandom_range(0, 2)), $urandom);
            1: drive(1'b1, command(OP_READ, 4'd0, 4'($urandom_range(0, 2)), $urandom));
            2: snapshot();
            3: drive(1'b1, command(3'($urandom), 4'($urandom_range(1, 15)), 4'($urandom), $urandom));
            default: begin
              word = 48'({$urandom, $urandom});
              word[44] = 1'b1;
              drive(1'b1, word);
            end
          endcase
          drive(1'b0, '0);
          #1;
          if (!ring_out_valid) begin
            fail($sformatf("command %0d cycles after a ring reset was lost", delay));
          end
          settle();
          if (kind == 2) begin
            check_snapshot(1'b1, acked_snapshot);
          end else begin
            read_register(ADDR_STATUS, value);
            if (value[0] !== 1'b0 || value[32] !== 1'b0) begin
              fail("snapshot valid after a ring reset without a snapshot");
            end
          end
        end
      end
    end
  endtask

  // start a transfer and return just after its request rises
  task automatic start_transfer(input int kind);
    if (kind == 0) begin
      write_register(4'($urandom_range(0, 2)), $urandom);
      @(posedge config_request);
    end else begin
      snapshot();
      @(posedge snapshot_request);
    end
  endtask

  task automatic test_core_reset();
    logic [32:0] value;
    bit          seen_reset;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 56; offset++) begin
        shift_phase();
        random_set();
        settle();
        if ($urandom_range(0, 1) == 1) begin
          snapshot();
          idle(8);
        end
        start_transfer(kind);
        repeat (offset) @(posedge core_clk);
        #(real'($urandom_range(0, 689)));
        fork
          core_reset_pulse();
        join_none
        // snapshot commands stop once the reset is seen, so none can complete after it
        seen_reset = 1'b0;
        for (int cycle = 0; cycle < 30; cycle++) begin
          if ($urandom_range(0, 3) == 0) begin
            write_register(4'($urandom_range(0, 2)), $urandom);
          end else if (!seen_reset && $urandom_range(0, 3) == 0) begin
            snapshot();
          end
          read_register(ADDR_STATUS, value);
          if (value[2]) begin
            seen_reset = 1'b1;
            if (value[1:0] !== 2'b10 || value[32] !== 1'b0) begin
              fail($sformatf("STATUS %x during a core reset", value[2:0]));
            end
          end else if (seen_reset) begin
            break;
          end
        end
        if (!seen_reset) begin
          fail("STATUS bit 2 never read high during a core reset");
        end
        settle();
        check_snapshot(1'b0, '0);
        snapshot();
        idle(8);
        check_snapshot(1'b1, acked_snapshot);
      end
    end
  endtask

  task automatic test_transfer_reset(input bit with_core);
    logic [32:0] value;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        shift_phase();
        random_set();
        settle();
        start_transfer(kind);
        idle(offset);
        if (with_core) begin
          #(real'($urandom_range(0, 4999)));
          fork
            core_reset_pulse();
          join_none
          @(posedge ring_clk);
        end
        ring_reset();
        idle($urandom_range(0, 3));
        settle();
        if (model_set() !== RESET_SET) begin
          fail("ring registers not at their reset values");
        end
        read_register(ADDR_STATUS, value);
        if (value[0] !== 1'b0) begin
          fail("snapshot valid after a ring reset");
        end
        snapshot();
        idle(8);
        check_snapshot(1'b1, acked_snapshot);
      end
    end
  endtask

  task automatic test_hops();
    logic [47:0] word;
    for (int round = 0; round < 4000; round++) begin
      word = 48'({$urandom, $urandom});
      case ($urandom_range(0, 3))
        0: word[43:40] = 4'd0;
        1: word[44] = 1'b1;
        default: ;
      endcase
      if ($urandom_range(0, 7) == 0) begin
        shift_phase();
      end
      drive(1'b1, word);
      if ($urandom_range(0, 3) == 0) begin
        idle($urandom_range(1, 3));
      end
    end
    settle();
  endtask

  task automatic test_itol();
    int missing;
    for (int value = 0; value < 65536; value++) begin
      write_register(ADDR_TOLERANCE, value);
      if (value < 4096) begin
        write_register(ADDR_CLAMP, value);
        write_register(ADDR_ENABLE, value);
      end
      settle();
    end
    missing = 0;
    for (int value = 0; value < 65536; value++) begin
      if (!applied_tolerance[value]) begin
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%0d tolerances never applied", missing));
    end
  endtask

  // a ring reset just after the core raised an acknowledge that the ring side has not yet seen,
  // with each crossing delayed by up to the constraints' bound of one ring_clk period. the
  // written set or the snapshot is then abandoned, and a late acknowledge of it must not be taken
  // for that of the reset set or of a snapshot started on the first edge after the release
  task automatic test_late_ack();
    realtime delays [6] = '{2500.0, 3000.0, 3500.0, 4000.0, 4500.0, 4900.0};
    int cases;
    int failed [2];
    int errors_before;
    cases = 0;
    failed = '{0, 0};
    crossing_delayed = 1'b1;
    foreach (delays[i]) begin
      ack_delay = delays[i];
      for (int round = 0; round < 10; round++) begin
        // configuration: the reset 2 to 6 ring cycles after the edge that executes the write,
        // the request into the core undelayed
        request_delay = 0.0;
        for (int offset = 2; offset <= 6; offset++) begin
          shift_phase();
          settle();
          errors_before = errors;
          write_register(ADDR_TOLERANCE, {16'h0, 16'h1234 ^ 16'(round)});
          idle(offset);
          ring_reset();
          settle();
          failed[0] += int'(errors != errors_before);
          cases++;
        end
        // snapshot: the reset 1 to 4 ring cycles after the edge that executes the command, a new
        // command on the first edge after the release, and the request delayed as well
        request_delay = 650.0;
        for (int offset = 1; offset <= 4; offset++) begin
          shift_phase();
          settle();
          errors_before = errors;
          snapshot();
          idle(offset);
          ring_reset();
          snapshot();
          idle(12);
          check_snapshot(1'b1, acked_snapshot);
          failed[1] += int'(errors != errors_before);
          cases++;
        end
      end
    end
    request_delay = 0.0;
    ack_delay = 0.0;
    settle();
    crossing_delayed = 1'b0;
    $display("late acknowledges: %0d cases, delays out of the core 2.5 to 4.9 ns, %0d configuration and %0d snapshot cases failed",
             cases, failed[0], failed[1]);
  endtask

  task automatic check_measure(input string name, input int low, input int high);
    if (!measure_min.exists(name)) begin
      fail($sformatf("no measurement of %s", name));
    end else if (measure_min[name] < low || measure_max[name] > high) begin
      fail($sformatf("%s measured %0d to %0d, documented %0d to %0d", name, measure_min[name],
                     measure_max[name], low, high));
    end
  endtask

  task automatic test_latency();
    for (int round = 0; round < 200; round++) begin
      shift_phase();
      settle();
      idle($urandom_range(0, 4));
      write_register(4'($urandom_range(0, 2)), $urandom);
      settle();
      snapshot();
      settle();
      if (round % 20 == 0) begin
        ring_reset();
        settle();
      end
    end
    check_measure("write executed to request (ring edges)", WRITE_TO_REQUEST, WRITE_TO_REQUEST);
    check_measure("request rise to capture (core edges)", REQUEST_TO_CAPTURE, REQUEST_TO_CAPTURE);
    check_measure("capture to apply (core edges)", CAPTURE_TO_APPLY, CAPTURE_TO_APPLY);
    check_measure("ack rise to request fall (ring edges)", ACK_TO_RELEASE, ACK_TO_RELEASE);
    check_measure("request fall to ack fall (core edges)", RELEASE_TO_ACK_LOW, RELEASE_TO_ACK_LOW);
    check_measure("ack fall to busy low (ring edges)", ACK_LOW_TO_IDLE, ACK_LOW_TO_IDLE);
    check_measure("configuration busy (ring cycles)", CONFIG_BUSY, CONFIG_BUSY);
    check_measure("snapshot request to ack (core edges)", SNAPSHOT_TO_ACK, SNAPSHOT_TO_ACK);
    check_measure("snapshot ack rise to copy (ring edges)", SNAPSHOT_COMPLETE, SNAPSHOT_COMPLETE);
    check_measure("snapshot executed to valid (ring cycles)", SNAPSHOT_COMPLETE, SNAPSHOT_COMPLETE);
    check_measure("snapshot busy (ring cycles)", SNAPSHOT_BUSY, SNAPSHOT_BUSY);
    check_measure("ring reset to request (ring edges)", RESET_TO_REQUEST, RESET_TO_REQUEST);
  endtask

  // watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) begin
      limit_us = 2000;
    end
    #(real'(limit_us) * 1.0e6);
    $display("FAIL %s: no end within %0d us", test_name, limit_us);
    $fatal(1);
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("FAIL: no +test=NAME given");
      $fatal(1);
    end
    load_itol();
    model_reset();

    // both resets from power-up
    repeat (6) @(posedge ring_clk);
    checking = 1'b1;
    core_rst_n = 1'b1;
    #1;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    settle();
    measure_min.delete();
    measure_max.delete();

    case (test_name)
      "access": test_access();
      "burst": test_burst();
      "snapshot": test_snapshot();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "transfer_ring_reset": test_transfer_reset(1'b0);
      "both_resets": test_transfer_reset(1'b1);
      "hops": test_hops();
      "itol": test_itol();
      "latency": test_latency();
      "late_ack": test_late_ack();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle();

    foreach (measure_min[name]) begin
      $display("MEASURE %-42s %0d to %0d", name, measure_min[name], measure_max[name]);
    end
    $display("STATS transfers %0d, applied %0d, snapshots %0d, completed %0d, core phase %0.3f ps",
             config_starts, applies, snapshot_starts, snapshot_completions, core_start);
    if (errors == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $display("FAIL %s: %0d errors", test_name, errors);
      $fatal(1);
    end
  end

endmodule
