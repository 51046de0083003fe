module tess_tb;

  // the testbench's own time unit and precision: the half period and drive_delay are fractions of
  // a nanosecond, which a precision of 1 ns would round to zero
  timeunit 1ns;
  timeprecision 1ps;

  import tess_tb_pkg::*;

  // runs at other lane counts define TESS_TB_LANES, which is passed to the design; without it the
  // design keeps its default, and the testbench reads the same constant from the design's package
`ifdef TESS_TB_LANES
  localparam int LANES = `TESS_TB_LANES;
`else
  localparam int LANES = tess_pkg::DEFAULT_LANES;
`endif
  localparam int LATENCY_BOUND = 64;
  localparam real RATE_GOAL = 0.999;
  localparam int HISTORY = 4096;
  localparam int IDLE_LIMIT = 100000;
  // the longest wait that the reset tests draw between the first curve taken and a reset in traffic
  localparam int RESET_WAIT_MAX = 200;

  localparam int EAST_READY = 0;
  localparam int EAST_STALL = 1;
  localparam int EAST_RANDOM = 2;

  localparam int WEST_STEADY = 0;
  localparam int WEST_RANDOM = 1;

  // run options
  string test_name;
  string case_folder;
  int seed;
  real period_ns;
  realtime core_period;
  realtime drive_delay;
  realtime ring_phase;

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
  logic scan_mode = 0;

`ifdef TESS_TB_LANES
  tess #(
    .LANES (LANES)
  ) dut (
`else
  tess dut (
`endif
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
    .scan_mode      (scan_mode),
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

  int unsigned core_cycle = 0;

  // west port
  int send_queue[$];
  int offered_curve = -1;
  bit west_taken = 0;
  int west_mode = WEST_STEADY;
  int west_gap = 0;
  bit intake_disabled = 0;

  // east port
  int east_mode = EAST_READY;
  int east_probability = 100;
  int east_phase_left = 0;
  bit east_backpressure = 0;

  // expected stream, one entry per accepted curve
  int expect_curve[$];
  int unsigned expect_accept[$];
  int expect_k = 0;
  bit previous_departed = 0;
  int unsigned previous_last_departure = 0;
  int unsigned max_first_vertex = 0;
  int unsigned max_idle_first_vertex = 0;
  int unsigned max_accepted_first_vertex = 0;
  longint unsigned vertices_checked = 0;
  int unsigned departure[$];

  // list of the head curve across a switch: its own, or the WAS list of the set before
  localparam int SET_PRIMARY = 0;
  localparam int SET_BEFORE = 1;
  int expect_set = SET_PRIMARY;
  int switch_before = 0;
  int switch_after = 0;

  // configuration switch bound: the edge at which the core applies the switched set, and the edge
  // at which the segment counter loads each accepted curve
  bit switch_known = 0;
  int unsigned switch_edge = 0;
  int unsigned core_start_edge = 0;
  int unsigned last_load_edge = 0;
  int unsigned expect_load[$];

  // east beat offered and not taken at the last edge
  bit east_held = 0;
  logic [255:0] held_data;
  logic [3:0] held_mask;
  int unsigned held_edges = 0;
  int unsigned west_withdrawn = 0;
  int unsigned west_replaced = 0;

  // counters as the block must keep them since its last core reset
  int unsigned count_curves = 0;
  int unsigned count_vertices = 0;
  int unsigned count_stalls = 0;
  int unsigned history_curves[HISTORY];
  int unsigned history_vertices[HISTORY];
  int unsigned history_stalls[HISTORY];
  realtime history_time[HISTORY];

  // core reset: quiet from the third edge after the fall (the first with scan_mode high) until
  // traffic restarts
  bit reset_quiet = 1;
  bit reset_flushed = 0;
  int unsigned fall_cycle = 0;
  int unsigned quiet_from = 3;
  realtime fall_time = 0;
  realtime release_time = 20ns;

  function automatic void fail(string reason);
    $display("BENCH FAIL: %s (test %s, core cycle %0d, time %0t)", reason, test_name, core_cycle,
             $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  // the core leaves reset on the third edge after core_rst_n rises, the first with scan_mode high
  initial begin
    forever begin
      @(posedge core_rst_n);
      repeat (scan_mode ? 1 : 3) @(posedge core_clk);
      #(drive_delay);
      core_start_edge = core_cycle;
    end
  end

  // west driver
  initial begin
    forever begin
      @(posedge core_clk);
      #(drive_delay);
      drive_west();
    end
  end

  function automatic void west_idle();
    cin_valid = 0;
    cin_data = {8{$urandom}};
    cin_tag = 16'($urandom);
    offered_curve = -1;
  endfunction

  function automatic void drive_west();
    bit taken;
    int next;
    taken = west_taken;
    if (west_taken) begin
      west_taken = 0;
      void'(send_queue.pop_front());
      if (west_mode == WEST_RANDOM && $urandom_range(99) < 30) begin
        west_gap = $urandom_range(8, 1);
      end
    end
    if (west_gap > 0) begin
      west_gap--;
      west_idle();
      return;
    end
    if (send_queue.size() == 0) begin
      west_idle();
      return;
    end

    // a record may be withdrawn before it is taken, or replaced by the next one while cin_valid
    // stays high
    if (west_mode == WEST_RANDOM && cin_valid && $urandom_range(99) < 3) begin
      west_withdrawn += !taken;
      west_gap = $urandom_range(2, 0);
      west_idle();
      return;
    end
    if (west_mode == WEST_RANDOM && cin_valid && !taken && send_queue.size() > 1
        && $urandom_range(99) < 3) begin
      next = send_queue[1];
      send_queue[1] = send_queue[0];
      send_queue[0] = next;
      west_replaced++;
    end
    cin_valid = 1;
    cin_data = cases.curve_data[send_queue[0]];
    cin_tag = cases.curve_tag[send_queue[0]];
    offered_curve = send_queue[0];
  endfunction

  // east driver
  initial begin
    forever begin
      @(posedge core_clk);
      #(drive_delay);
      drive_east();
    end
  end

  function automatic void drive_east();
    case (east_mode)
      EAST_READY: vout_ready = 1;
      EAST_STALL: vout_ready = 0;
      default: begin
        if (east_phase_left == 0) begin
          case ($urandom_range(5))
            0: east_probability = 0;
            1: east_probability = 10;
            2: east_probability = 50;
            3: east_probability = 90;
            default: east_probability = 100;
          endcase
          east_phase_left = $urandom_range(300, 20);
        end
        east_phase_left--;
        vout_ready = $urandom_range(99) < east_probability;
      end
    endcase
    if (!vout_ready) begin
      east_backpressure = 1;
    end
  endfunction

  // port monitor: every input and output is stable at the falling edge, so the transfers of the
  // next rising edge are decided here without a race against the design's registers
  // the port registers take the power-up reset at the third edge, and hold their start state until then
  always @(negedge core_clk) begin
    if (core_cycle >= 3) begin
      monitor_cycle();
    end
  end

  function automatic void monitor_cycle();
    int unsigned edge_index;
    int slot;
    edge_index = core_cycle + 1;

    // a beat offered and not taken holds until it is taken, and only a core reset withdraws it
    if (east_held && !(reset_quiet && core_cycle >= quiet_from)) begin
      if (!vout_valid || vout_mask != held_mask || vout_data != held_data) begin
        fail($sformatf("beat changed while vout_ready was low: vout_valid %0d, vout_mask %04b, vout_data %064h, held %04b %064h",
                       vout_valid, vout_mask, vout_data, held_mask, held_data));
      end
      held_edges++;
    end
    east_held = vout_valid && !vout_ready;
    held_data = vout_data;
    held_mask = vout_mask;

    if (reset_quiet && core_cycle >= quiet_from) begin
      if (!reset_flushed) begin
        flush_expected();
        reset_flushed = 1;
      end
      if (vout_valid) begin
        fail($sformatf("vout_valid high %0d core_clk edges after core_rst_n fell, before traffic restarted",
                       core_cycle - fall_cycle));
      end
      if (cin_ready && !core_rst_n) begin
        fail($sformatf("cin_ready high %0d core_clk edges after core_rst_n fell",
                       core_cycle - fall_cycle));
      end
      if (cin_ready && $realtime < release_time + 10ns) begin
        fail($sformatf("cin_ready high %0t after the core reset release, before a configuration can have arrived",
                       $realtime - release_time));
      end
      if (cin_ready && cin_valid && core_rst_n) begin
        reset_quiet = 0;
      end
    end

    if (intake_disabled && cin_ready) begin
      fail("cin_ready high with ENABLE bit 0 low");
    end

    if (cin_valid && cin_ready) begin
      if (cases.curve_was_count[offered_curve] > 0 && expect_curve.size() >= 256) begin
        fail("switched curve accepted with 256 curves inside the block, where the counter's load edge is not known");
      end
      expect_curve.push_back(offered_curve);
      expect_accept.push_back(edge_index);
      expect_load.push_back(load_edge(edge_index));
      west_taken = 1;
      count_curves++;
    end

    if (vout_valid) begin
      if (vout_mask != 4'b0001 && vout_mask != 4'b0011 && vout_mask != 4'b0111
          && vout_mask != 4'b1111) begin
        fail($sformatf("vout_mask %04b with vout_valid high", vout_mask));
      end
      if (vout_ready) begin
        for (slot = 0; slot < 4; slot++) begin
          if (vout_mask[slot]) begin
            check_vertex(slot, edge_index);
          end
        end
      end else begin
        count_stalls++;
      end
    end

    history_curves[edge_index % HISTORY] = count_curves;
    history_vertices[edge_index % HISTORY] = count_vertices;
    history_stalls[edge_index % HISTORY] = count_stalls;
    history_time[edge_index % HISTORY] = $realtime + core_period / 2;
  endfunction

  function automatic void check_vertex(int slot, int unsigned edge_index);
    int curve;
    int unsigned start;
    int unsigned delay;
    logic [63:0] expected;
    logic [63:0] actual;

    if (expect_curve.size() == 0) begin
      fail($sformatf("vertex %016h in slot %0d with no vertex expected", vout_data[64 * slot +: 64],
                     slot));
      return;
    end
    curve = expect_curve[0];
    actual = vout_data[64 * slot +: 64];
    if (expect_k == 0) begin
      choose_set(curve);
    end
    expected = expected_vertex(curve, expect_k);
    if (actual != expected) begin
      fail($sformatf("curve %0d (tag %04h, count %0d) vertex %0d in slot %0d: got %016h, expected %016h%s",
                     curve, cases.curve_tag[curve], expected_count(curve), expect_k, slot,
                     actual, expected, set_note(curve)));
    end
    vertices_checked++;
    count_vertices++;
    departure.push_back(edge_index);

    if (expect_k == 0) begin
      start = expect_accept[0];
      if (edge_index - start > max_accepted_first_vertex) begin
        max_accepted_first_vertex = edge_index - start;
      end
      if (previous_departed && previous_last_departure > start) begin
        start = previous_last_departure;
      end else if (edge_index - start > max_idle_first_vertex) begin
        max_idle_first_vertex = edge_index - start;
      end
      delay = edge_index - start;
      if (delay > max_first_vertex) begin
        max_first_vertex = delay;
      end
      if (!east_backpressure && delay > LATENCY_BOUND) begin
        fail($sformatf("first vertex of curve %0d left %0d cycles after its start, bound %0d",
                       curve, delay, LATENCY_BOUND));
      end
    end

    expect_k++;
    if (expect_k > expected_count(curve)) begin
      void'(expect_curve.pop_front());
      void'(expect_accept.pop_front());
      void'(expect_load.pop_front());
      expect_k = 0;
      previous_departed = 1;
      previous_last_departure = edge_index;
    end
  endfunction

  function automatic int expected_count(int curve);
    return expect_set == SET_BEFORE ? cases.curve_was_count[curve] : cases.curve_count[curve];
  endfunction

  function automatic logic [63:0] expected_vertex(int curve, int k);
    if (expect_set == SET_BEFORE) begin
      return cases.vertex[cases.curve_was_first_vertex[curve] + k];
    end
    return cases.vertex[cases.curve_first_vertex[curve] + k];
  endfunction

  // a switched curve uses the new set when the segment counter loads it after the edge that
  // applies the set, and the set before when it loads it on that edge or earlier. The edge is
  // known ten edges ahead, so a curve that leaves before then was loaded under the set before
  function automatic void choose_set(int curve);
    expect_set = SET_PRIMARY;
    if (cases.curve_was_count[curve] == 0) begin
      return;
    end
    if (switch_known && expect_load[0] > switch_edge) begin
      switch_after++;
    end else begin
      expect_set = SET_BEFORE;
      switch_before++;
    end
  endfunction

  function automatic string set_note(int curve);
    string which;
    if (cases.curve_was_count[curve] == 0) begin
      return "";
    end
    which = "new";
    if (expect_set == SET_BEFORE) begin
      which = "earlier";
    end
    if (!switch_known) begin
      return $sformatf(" under the earlier set (loaded on edge %0d, set not yet applied)",
                       expect_load[0]);
    end
    return $sformatf(" under the %s set (loaded on edge %0d, set applied on edge %0d)", which,
                     expect_load[0], switch_edge);
  endfunction

  // the segment counter loads a curve accepted on edge T on the first edge from T + 6 that is
  // later than the previous curve's and lies an even number of edges from the edge at which the
  // core left reset for an even index (odd for odd), while the coefficient queue has room
  function automatic int unsigned load_edge(int unsigned accept_edge);
    int unsigned load;
    load = accept_edge + 6;
    if (load <= last_load_edge) begin
      load = last_load_edge + 1;
    end
    if ((load - core_start_edge - count_curves) % 2 != 0) begin
      load++;
    end
    last_load_edge = load;
    return load;
  endfunction

  // curves accepted before a core reset took effect are lost
  function automatic void flush_expected();
    expect_curve.delete();
    expect_accept.delete();
    expect_load.delete();
    last_load_edge = 0;
    expect_k = 0;
    previous_departed = 0;
    count_curves = 0;
    count_vertices = 0;
    count_stalls = 0;
  endfunction

  task automatic core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit near_ring_edge(realtime moment);
    real position;
    position = (moment - ring_phase) / 5ns;
    position = position - $floor(position);
    return position < 0.002 || position > 0.998;
  endfunction

  // the fall comes on a drive point of core_clk and away from ring_clk edges, so the ring side
  // sees the minimum length as exactly four edges
  task automatic core_reset_begin();
    do begin
      @(posedge core_clk);
      #(drive_delay);
    end while (near_ring_edge($realtime) || near_ring_edge($realtime + 20ns));
    core_rst_n = 0;
    mark_reset_fall();
  endtask

  // with scan_mode high the synchronizer is bypassed and the reset acts on the next edge
  function automatic void mark_reset_fall();
    fall_time = $realtime;
    fall_cycle = core_cycle;
    quiet_from = core_cycle + (scan_mode ? 1 : 3);
    reset_flushed = 0;
    reset_quiet = 1;
  endfunction

  task automatic core_reset_end();
    if ($realtime > fall_time + 20ns) begin
      fail("core reset held longer than planned");
    end
    #(fall_time + 20ns - $realtime);
    core_rst_n = 1;
    release_time = $realtime;
  endtask

  task automatic wait_flushed();
    while (!reset_flushed) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_idle();
    int unsigned start;
    start = core_cycle;
    while (send_queue.size() > 0 || cin_valid || expect_curve.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > IDLE_LIMIT) begin
        fail($sformatf("block did not drain: %0d curves queued, %0d accepted curves unfinished",
                       send_queue.size(), expect_curve.size()));
      end
    end
  endtask

  function automatic int load_cases(string name);
    int file;
    file = cases.find_file(name);
    if (file >= 0) begin
      return file;
    end
    if (!cases.load({case_folder, "/", name}, name)) begin
      fail($sformatf("case file: %s", cases.error));
    end
    return cases.find_file(name);
  endfunction

  function automatic int find_section(int file, string name);
    int section;
    section = cases.find_section(file, name);
    if (section < 0) begin
      fail($sformatf("case file %s has no section %s", cases.file_name[file], name));
    end
    return section;
  endfunction

  // group number g of a file: its g-th CFG line and the curves that follow it
  task automatic find_group(int file, int group, output int config_item, output int first,
                            output int last);
    int seen;
    seen = -1;
    config_item = -1;
    for (int i = cases.file_first_item[file]; i <= cases.file_last_item[file]; i++) begin
      if (cases.item_kind[i] == ITEM_CONFIG) begin
        seen++;
        if (seen == group) begin
          config_item = i;
          first = i + 1;
        end else if (seen == group + 1) begin
          last = i - 1;
          return;
        end
      end
    end
    if (config_item < 0) begin
      fail($sformatf("case file %s has no configuration group %0d", cases.file_name[file], group));
    end
    last = cases.file_last_item[file];
  endtask

  function automatic void push_items(int first, int last);
    for (int i = first; i <= last; i++) begin
      if (cases.item_kind[i] == ITEM_CURVE) begin
        send_queue.push_back(cases.item_index[i]);
      end
    end
  endfunction

  // copies of a group's curves that outlast a wait of up to wait_cycles core cycles counted from the
  // first curve taken: the west port takes at most one curve a cycle at any lane count, so more than
  // wait_cycles + 1 curves queued leave some still to send when the wait ends, however fast the lanes
  // drain the curve buffer
  function automatic void push_to_outlast(int first, int last, int wait_cycles);
    int group_curves;
    int copies;
    group_curves = 0;
    for (int i = first; i <= last; i++) begin
      group_curves += (cases.item_kind[i] == ITEM_CURVE);
    end
    if (group_curves == 0) begin
      fail("push_to_outlast: a group without curves");
    end
    copies = (wait_cycles + 1) / group_curves + 2;
    for (int r = 0; r < copies; r++) begin
      push_items(first, last);
    end
  endfunction

  // ring access
  task automatic read_register(int address, output logic [31:0] data, output bit snapshot_valid);
    ring.read(address, data, snapshot_valid);
  endtask

  task automatic read_status(output logic [31:0] status);
    bit unused;
    ring.read(REG_STATUS, status, unused);
  endtask

  // a word is lost only to a ring reset, and the tests place none inside a command they wait for
  task automatic wait_reply(int id, string what, output logic [47:0] reply);
    bit was_lost;
    ring.wait_response(id, reply, was_lost);
    if (was_lost) begin
      fail($sformatf("%s lost in the ring", what));
    end
  endtask

  // polls STATUS until bit 1 reads low, which shows that the core holds the ring registers' set;
  // with require_busy the first poll after a write must see it high
  task automatic wait_transfer(bit require_busy, string context_text);
    logic [31:0] status;
    int polls;
    int low_polls;
    bit seen_busy;
    int unsigned start;
    polls = 0;
    low_polls = 0;
    seen_busy = 0;
    start = ring.edge_count;
    while (low_polls < 1) begin
      read_status(status);
      polls++;
      if (status[1]) begin
        seen_busy = 1;
        low_polls = 0;
      end else begin
        low_polls++;
      end
      if (require_busy && polls == 1 && !seen_busy) begin
        fail($sformatf("%s: STATUS bit 1 not seen high after a configuration write",
                       context_text));
      end
      if (ring.edge_count - start > 60) begin
        fail($sformatf("%s: configuration transfer busy for more than 60 ring cycles",
                       context_text));
      end
    end
  endtask

  function automatic void issue_config(logic [31:0] tolerance, logic [31:0] clamp,
                                      logic [31:0] enable, ref int ids[$]);
    ids.push_back(ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_TOLERANCE, tolerance)));
    ids.push_back(ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_CLAMP, clamp)));
    ids.push_back(ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_ENABLE, enable)));
  endfunction

  task automatic wait_written(int ids[$]);
    logic [47:0] reply;
    foreach (ids[i]) begin
      wait_reply(ids[i], "configuration write", reply);
    end
  endtask

  task automatic write_config(logic [31:0] tolerance, logic [31:0] clamp, logic [31:0] enable);
    int ids[$];
    issue_config(tolerance, clamp, enable, ids);
    wait_written(ids);
  endtask

  task automatic apply_config(int index);
    write_config(cases.config_tolerance[index], cases.config_clamp[index],
                 cases.config_enable[index]);
    wait_transfer(1, "configuration");
  endtask

  task automatic play(int first, int last);
    for (int i = first; i <= last; i++) begin
      if (cases.item_kind[i] == ITEM_CONFIG) begin
        wait_idle();
        apply_config(cases.item_index[i]);
      end else begin
        send_queue.push_back(cases.item_index[i]);
      end
    end
    wait_idle();
  endtask

  task automatic play_file(string name);
    int file;
    file = load_cases(name);
    play(cases.file_first_item[file], cases.file_last_item[file]);
  endtask

  // counters: snapshot, then read once the snapshot must have completed
  task automatic snapshot_read(output logic [31:0] curves, output logic [31:0] vertices,
                               output logic [31:0] stalls, output realtime command_time);
    int snapshot_id;
    int read_ids[3];
    logic [47:0] reply;
    snapshot_id = ring.issue(ring_word(OPCODE_SNAPSHOT, 0, 0, 0, 0));
    ring.issue_gap(8);
    read_ids[0] = ring.issue(ring_word(OPCODE_READ, 0, 0, REG_CURVES, 0));
    read_ids[1] = ring.issue(ring_word(OPCODE_READ, 0, 0, REG_VERTICES, 0));
    read_ids[2] = ring.issue(ring_word(OPCODE_READ, 0, 0, REG_STALLS, 0));
    wait_reply(snapshot_id, "snapshot command", reply);
    command_time = ring.sample_time[snapshot_id];
    foreach (read_ids[i]) begin
      wait_reply(read_ids[i], "counter read", reply);
      if (!reply[32]) begin
        fail($sformatf("counter %0d read 8 ring cycles after a snapshot without snapshot valid",
                       REG_CURVES + i));
      end
      case (i)
        0: curves = reply[31:0];
        1: vertices = reply[31:0];
        default: stalls = reply[31:0];
      endcase
    end
  endtask

  task automatic snapshot_exact(string context_text);
    logic [31:0] curves;
    logic [31:0] vertices;
    logic [31:0] stalls;
    realtime command_time;
    wait_idle();
    snapshot_read(curves, vertices, stalls, command_time);
    if (curves != count_curves || vertices != count_vertices || stalls != count_stalls) begin
      fail($sformatf("%s: counters read CURVES %0d VERTICES %0d STALLS %0d, expected %0d %0d %0d",
                     context_text, curves, vertices, stalls, count_curves, count_vertices,
                     count_stalls));
    end
    $display("counters %s: CURVES %0d VERTICES %0d STALLS %0d", context_text, curves, vertices,
             stalls);
  endtask

  // in traffic the three values must belong to one core cycle inside the snapshot's time
  task automatic snapshot_consistent(bit after_busy);
    logic [31:0] curves;
    logic [31:0] vertices;
    logic [31:0] stalls;
    realtime command_time;
    bit found;
    snapshot_read(curves, vertices, stalls, command_time);
    found = 0;
    for (int i = 0; i < HISTORY; i++) begin
      if (history_time[i] >= command_time - (after_busy ? 6ns : 0ns)
          && history_time[i] <= command_time + 45ns
          && history_curves[i] == curves && history_vertices[i] == vertices
          && history_stalls[i] == stalls) begin
        found = 1;
      end
    end
    if (!found) begin
      fail($sformatf("snapshot CURVES %0d VERTICES %0d STALLS %0d matches no core cycle within 8 ring cycles of its command",
                     curves, vertices, stalls));
    end
  endtask

  // reads on the ring cycles after a snapshot command, one register each, rotated by order:
  // a read sampled before ring edge 4 returns the previous snapshot, and from edge 4 the new one
  task automatic snapshot_timed(logic [31:0] earlier[3], bit valid_before, int order);
    logic [31:0] after[3];
    int snapshot_id;
    int ids[$];
    int address[$];
    int offset;
    logic [47:0] reply;
    logic [31:0] expected;
    bit valid;
    after[0] = count_curves;
    after[1] = count_vertices;
    after[2] = count_stalls;
    snapshot_id = ring.issue(ring_word(OPCODE_SNAPSHOT, 0, 0, 0, 0));
    for (int i = 0; i < 8; i++) begin
      address.push_back(REG_CURVES + (i + order) % 4);
      ids.push_back(ring.issue(ring_word(OPCODE_READ, 0, 0, address[i], 0)));
    end
    wait_reply(snapshot_id, "snapshot command", reply);
    foreach (ids[i]) begin
      wait_reply(ids[i], "read after a snapshot command", reply);
      offset = ring.sample_edge[ids[i]] - ring.sample_edge[snapshot_id];
      if (offset != i + 1) begin
        fail("reads after a snapshot command not on adjacent ring cycles");
      end
      valid = (address[i] == REG_STATUS) ? reply[0] : reply[32];
      if (valid != (offset < 4 ? valid_before : 1'b1)) begin
        fail($sformatf("register %0d read %0d ring edges after a snapshot command with snapshot valid %0d",
                       address[i], offset, valid));
      end
      if (address[i] != REG_STATUS) begin
        expected = offset < 4 ? earlier[address[i] - REG_CURVES] : after[address[i] - REG_CURVES];
        if (reply[31:0] != expected) begin
          fail($sformatf("register %0d read %0d ring edges after a snapshot command: %0d, expected %0d of the %s snapshot",
                         address[i], offset, reply[31:0], expected,
                         offset < 4 ? "previous" : "new"));
        end
      end
    end
  endtask

  // in traffic, a second snapshot command sampled on ring edge 5 or 6 after the first is ignored,
  // so VERTICES keeps the first snapshot's value through the reads that follow it
  task automatic snapshot_late_second(int offset);
    int snapshot_id;
    int first_read;
    int second_id;
    int ids[$];
    logic [47:0] reply;
    logic [31:0] held;
    snapshot_id = ring.issue(ring_word(OPCODE_SNAPSHOT, 0, 0, 0, 0));
    ring.issue_gap(3);
    first_read = ring.issue(ring_word(OPCODE_READ, 0, 0, REG_VERTICES, 0));
    ring.issue_gap(offset - 5);
    second_id = ring.issue(ring_word(OPCODE_SNAPSHOT, 0, 0, 0, 0));
    for (int i = 0; i < 10; i++) begin
      ids.push_back(ring.issue(ring_word(OPCODE_READ, 0, 0, REG_VERTICES, 0)));
    end
    wait_reply(second_id, "second snapshot command", reply);
    if (ring.sample_edge[second_id] - ring.sample_edge[snapshot_id] != offset) begin
      fail("second snapshot command not at its planned ring edge");
    end
    wait_reply(first_read, "VERTICES read", reply);
    held = reply[31:0];
    foreach (ids[i]) begin
      wait_reply(ids[i], "VERTICES read", reply);
      if (reply[31:0] != held) begin
        fail($sformatf("VERTICES reads %0d, then %0d after a snapshot command sampled on ring edge %0d of another",
                       held, reply[31:0], offset));
      end
    end
    if (count_vertices == held) begin
      fail("no vertex left during the late snapshot commands");
    end
  endtask

  function automatic real window_rate(int first_vertex, int last_vertex);
    int unsigned start_edge;
    int unsigned end_edge;
    int counted;
    start_edge = departure[first_vertex];
    end_edge = departure[last_vertex];
    counted = 0;
    for (int i = first_vertex; i < departure.size() && departure[i] <= end_edge; i++) begin
      if (departure[i] > start_edge) begin
        counted++;
      end
    end
    if (end_edge == start_edge) begin
      return 0.0;
    end
    return real'(counted) / (LANES * real'(end_edge - start_edge));
  endfunction

  // the core applies a set on the 13th core_clk edge after the request rises: it captures the set on
  // the third and applies it ten edges later
  task automatic track_apply(int id, int request_offset);
    fork
      begin
        realtime rise;
        while (!ring.sample_time.exists(id)) begin
          @(negedge ring_clk);
        end
        rise = ring.sample_time[id] + request_offset * 5ns;
        if (rise + 1ps <= $realtime) begin
          fail("switch: request rise already past when its write was seen");
        end
        #(rise + 1ps - $realtime);
        repeat (3) @(posedge core_clk);
        #(drive_delay);
        switch_edge = core_cycle + 10;
        switch_known = 1;
      end
    join_none
  endtask

  // every switch is written while the curves after it stream in, so that the set is applied with
  // curves on both sides of the segment counter. a switch of several registers is written while
  // a transfer of the unchanged set is busy, so that the core receives it whole
  task automatic play_switches(string name);
    int file;
    int first;
    int last;
    int config_index;
    int changed;
    int switches;
    int straddled;
    int hold_id;
    int write_id;
    logic [31:0] value[3];
    bit differs[3];

    file = load_cases(name);
    first = cases.file_first_item[file];
    last = cases.file_last_item[file];
    if (cases.item_kind[first] != ITEM_CONFIG) begin
      fail($sformatf("%s does not begin with a configuration", name));
    end
    apply_config(cases.item_index[first]);
    switches = 0;
    straddled = 0;
    for (int i = first + 1; i <= last; i++) begin
      if (cases.item_kind[i] == ITEM_CURVE) begin
        continue;
      end
      wait_idle();
      config_index = cases.item_index[i];
      value[0] = cases.config_tolerance[config_index];
      value[1] = cases.config_clamp[config_index];
      value[2] = cases.config_enable[config_index];
      changed = 0;
      for (int a = REG_TOLERANCE; a <= REG_ENABLE; a++) begin
        differs[a] = value[a] != ring.mirror[a];
        changed += differs[a];
      end
      if (changed == 0) begin
        fail($sformatf("%s: switch %0d changes no register", name, switches));
      end

      switch_before = 0;
      switch_after = 0;
      switch_known = 0;
      ring.issue_gap($urandom_range(3));
      if (changed > 1) begin
        hold_id = ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_ENABLE, ring.mirror[REG_ENABLE]));
        ring.issue_gap(2);
      end
      for (int a = REG_TOLERANCE; a <= REG_ENABLE; a++) begin
        if (differs[a]) begin
          write_id = ring.issue(ring_word(OPCODE_WRITE, 0, 0, a, value[a]));
        end
      end

      // the new set goes in the transfer whose request rises two ring edges after its write, or,
      // behind the holding transfer, on the edge after that one ends, ten edges after the holding write
      if (changed > 1) begin
        track_apply(hold_id, 10);
      end else begin
        track_apply(write_id, 2);
      end
      // the curves start two ring edges before the holding transfer ends
      if (changed > 1) begin
        while (!ring.sample_edge.exists(hold_id) || ring.edge_count < ring.sample_edge[hold_id] + 7)
        begin
          @(posedge ring_clk);
        end
      end
      for (int j = i + 1; j <= last && cases.item_kind[j] == ITEM_CURVE; j++) begin
        if (cases.curve_was_count[cases.item_index[j]] == 0) begin
          fail($sformatf("%s: curve %0d after switch %0d has no WAS list", name,
                         cases.item_index[j], switches));
        end
        send_queue.push_back(cases.item_index[j]);
      end
      wait_transfer(1, "switch in traffic");
      wait_idle();
      $display("switch %0d: to %04h %03h %0h, applied on edge %0d, curves under the set before %0d, under the new set %0d",
               switches, value[0], value[1], value[2], switch_edge, switch_before, switch_after);
      if (switch_before > 0 && switch_after > 0) begin
        straddled++;
      end
      switches++;
    end
    $display("switches %0d, with curves under both sets %0d", switches, straddled);
    if (straddled == 0) begin
      fail("no switch was applied inside the stream of its curves");
    end
  endtask

  // tests

  task automatic test_workload();
    int first_vertex;
    int total;
    real rate;
    east_mode = EAST_READY;
    west_mode = WEST_STEADY;
    first_vertex = departure.size();
    play_file("workload.txt");
    total = departure.size() - first_vertex;

    // steady window: from the departure of the vertex at one tenth of the stream to the one at
    // nine tenths
    rate = window_rate(first_vertex + total / 10, first_vertex + total * 9 / 10);
    $display("steady window: vertices %0d to %0d of %0d, cycles %0d to %0d", total / 10,
             total * 9 / 10, total, departure[first_vertex + total / 10],
             departure[first_vertex + total * 9 / 10]);
    $display("FIGURE vertices_per_lane_cycle %0.4f", rate);
    if (rate < RATE_GOAL) begin
      fail($sformatf("workload gives %0.4f vertices per lane-cycle, goal %0.3f", rate, RATE_GOAL));
    end
  endtask

  task automatic test_backpressure();
    east_mode = EAST_RANDOM;
    west_mode = WEST_RANDOM;
    play_file("mixed.txt");
    snapshot_exact("after the mixed curves");
  endtask

  // every count section starts from a full block: the east port is held until cin_ready stays
  // low, or for 2,000 cycles in a section of count-1 curves, whose records all fit inside
  task automatic test_counts();
    int file;
    int first;
    int last;
    int curves;
    int vertices;
    int repeats;
    bit ones;
    bit west_paced;
    real goal;
    int low_cycles;
    int first_vertex;
    int last_vertex;
    int total;
    real rate;
    int unsigned release_cycle;

    file = load_cases("counts.txt");
    west_mode = WEST_STEADY;
    east_mode = EAST_READY;
    for (int i = cases.file_first_item[file]; i <= cases.file_last_item[file]; i++) begin
      if (cases.item_kind[i] == ITEM_CURVE) begin
        break;
      end
      apply_config(cases.item_index[i]);
    end

    foreach (cases.section_name[s]) begin
      if (cases.section_file[s] != file) begin
        continue;
      end
      first = cases.section_first_item[s];
      last = cases.section_last_item[s];
      curves = 0;
      vertices = 0;
      ones = 1;
      for (int i = first; i <= last; i++) begin
        if (cases.item_kind[i] == ITEM_CONFIG) begin
          fail("configuration line inside a count section");
        end
        curves++;
        vertices += cases.curve_count[cases.item_index[i]] + 1;
        if (cases.curve_count[cases.item_index[i]] != 1) begin
          ones = 0;
        end
      end

      // a mixed section is repeated until it outlasts the buffers, so that the last third of
      // it is paced by the lanes and not by the vertex buffers that filled during the stall.
      // The west port takes one curve a cycle, so a section of fewer than LANES vertices a curve
      // (1-1-5 and 1-1-1-5 at four lanes) is paced by that port instead. Its goal is the port's
      // rate, and it is repeated four times as long to let the backlog drain before its last third.
      west_paced = !ones && vertices < curves * LANES;
      goal = west_paced ? RATE_GOAL * vertices / (curves * LANES) : RATE_GOAL;
      repeats = ones ? 1 : ((west_paced ? 14400 : 3600) + curves - 1) / curves;
      wait_idle();
      east_mode = EAST_STALL;
      first_vertex = departure.size();
      for (int r = 0; r < repeats; r++) begin
        push_items(first, last);
      end

      if (ones) begin
        core_cycles(2000);
      end else begin
        low_cycles = 0;
        for (int c = 0; low_cycles < 64; c++) begin
          @(posedge core_clk);
          #(drive_delay);
          low_cycles = (cin_valid && !cin_ready) ? low_cycles + 1 : 0;
          if (c > 20000) begin
            fail($sformatf("section %s: cin_ready never stayed low with the east port stalled",
                           cases.section_name[s]));
          end
          if (send_queue.size() == 0) begin
            fail($sformatf("section %s: every curve accepted before the buffer filled",
                           cases.section_name[s]));
          end
        end
      end
      release_cycle = core_cycle;
      east_mode = EAST_READY;
      wait_idle();

      // the last beat is short when the section's vertices do not fill it, so the window ends on
      // the beat before it
      total = departure.size() - first_vertex;
      last_vertex = first_vertex + total - 1;
      while (departure[last_vertex] == departure[first_vertex + total - 1]) begin
        last_vertex--;
      end
      rate = window_rate(first_vertex + total * 2 / 3, last_vertex);
      $display("section %s: %0d curves in %0d repeats, east released at cycle %0d, window cycles %0d to %0d (last third of its vertices), vertices_per_lane_cycle %0.4f",
               cases.section_name[s], curves * repeats, repeats, release_cycle,
               departure[first_vertex + total * 2 / 3], departure[last_vertex], rate);
      if (rate < goal) begin
        fail($sformatf("section %s gives %0.4f vertices per lane-cycle, goal %0.4f",
                       cases.section_name[s], rate, goal));
      end

      // above the west port's rate the window still held vertices of the stall
      if (west_paced && rate > goal / RATE_GOAL + 0.001) begin
        fail($sformatf("section %s gives %0.4f vertices per lane-cycle, above the %0.4f of the west port, so its window is not steady",
                       cases.section_name[s], rate, goal / RATE_GOAL));
      end
    end
  endtask

  // each pair starts in an idle block; the eights go back to back
  task automatic test_latency();
    int file;
    int section;
    east_mode = EAST_READY;
    west_mode = WEST_STEADY;
    file = load_cases("latency.txt");
    for (int i = cases.file_first_item[file]; i <= cases.file_last_item[file]; i++) begin
      if (cases.item_kind[i] == ITEM_CURVE) begin
        break;
      end
      apply_config(cases.item_index[i]);
    end

    section = find_section(file, "pairs");
    for (int i = cases.section_first_item[section]; i <= cases.section_last_item[section]; i += 2)
    begin
      push_items(i, i + 1 > cases.section_last_item[section] ? i : i + 1);
      wait_idle();
    end
    section = find_section(file, "eights");
    play(cases.section_first_item[section], cases.section_last_item[section]);
  endtask

  task automatic test_extremes();
    east_mode = EAST_READY;
    west_mode = WEST_STEADY;
    play_file("extremes.txt");
    play_file("rounding.txt");
    play_file("carries.txt");
    play_file("scales.txt");
  endtask

  // STATUS reads around a core reset: bit 2 seen while the reset lasts, and clear once the ring
  // side has had four ring cycles to see the release
  task automatic check_reset_status(int ids[$]);
    logic [47:0] reply;
    bit seen;
    seen = 0;
    foreach (ids[i]) begin
      wait_reply(ids[i], "STATUS read in a core reset", reply);
      if (reply[2] && ring.sample_time[ids[i]] <= release_time + 15ns) begin
        seen = 1;
      end
      if (reply[2] && (!reply[1] || reply[0])) begin
        fail($sformatf("STATUS %03b in a core reset, bit 1 must be high and bit 0 low",
                       reply[2:0]));
      end
      if (reply[2] && ring.sample_time[ids[i]] > release_time + 20ns) begin
        fail("STATUS bit 2 still high four ring cycles after the core reset ended");
      end
    end
    if (!seen) begin
      fail("STATUS bit 2 never high during a core reset");
    end
  endtask

  task automatic check_after_reset(string context_text, bit snapshot_expected);
    logic [31:0] data;
    bit snapshot_valid;
    wait_transfer(0, context_text);
    read_status(data);
    if (data[0] != snapshot_expected || data[2]) begin
      fail($sformatf("%s: STATUS %03b", context_text, data[2:0]));
    end
    for (int address = REG_CURVES; address <= REG_STALLS; address++) begin
      read_register(address, data, snapshot_valid);
      if (snapshot_valid != snapshot_expected) begin
        fail($sformatf("%s: counter %0d snapshot valid %0d", context_text, address,
                       snapshot_valid));
      end
    end
    for (int address = REG_TOLERANCE; address <= REG_ENABLE; address++) begin
      read_register(address, data, snapshot_valid);
    end
  endtask

  // a reset in mid-traffic under a programmed set, with cin_valid held high
  task automatic core_reset_in_traffic(string context_text);
    int mixed;
    int config_item;
    int first;
    int last;
    int ids[$];

    mixed = load_cases("mixed.txt");
    find_group(mixed, 0, config_item, first, last);
    apply_config(cases.item_index[config_item]);
    snapshot_exact({"before ", context_text});
    push_to_outlast(first, last, RESET_WAIT_MAX);
    while (count_curves == 0) begin
      @(posedge core_clk);
    end
    core_cycles($urandom_range(RESET_WAIT_MAX, 20));
    if (send_queue.size() == 0) begin
      fail({"traffic ended before ", context_text});
    end
    core_reset_begin();
    // the snapshot command is the third word, which the node executes while STATUS bit 2 is high
    // for every phase of ring_clk
    for (int i = 0; i < 12; i++) begin
      if (i == 2) begin
        void'(ring.issue(ring_word(OPCODE_SNAPSHOT, 0, 0, 0, 0)));
      end else begin
        ids.push_back(ring.issue(ring_word(OPCODE_READ, 0, 0, REG_STATUS, 0)));
      end
    end
    core_reset_end();
    $display("%s at cycle %0d, %0d curves still queued", context_text, fall_cycle,
             send_queue.size());
    check_reset_status(ids);
    wait_idle();
    check_after_reset({"after ", context_text}, 0);
    snapshot_exact({"after ", context_text});
  endtask

  task automatic test_core_reset();
    int mixed;
    int config_item;
    int first;
    int last;
    int ids[$];
    int group_curves[$];
    int write_id;

    mixed = load_cases("mixed.txt");
    east_mode = EAST_READY;
    west_mode = WEST_STEADY;

    core_reset_in_traffic("the core reset in traffic");

    // a configuration written during the reset applies to the first curves after it
    find_group(mixed, 1, config_item, first, last);
    core_reset_begin();
    issue_config(cases.config_tolerance[cases.item_index[config_item]],
                 cases.config_clamp[cases.item_index[config_item]],
                 cases.config_enable[cases.item_index[config_item]], ids);
    push_items(first, last);
    core_reset_end();
    wait_written(ids);
    ids.delete();
    wait_idle();
    check_after_reset("after a configuration written in a core reset", 0);

    // a reset at each core cycle of one configuration transfer, counted from the ring edge that
    // samples the write
    find_group(mixed, 3, config_item, first, last);
    apply_config(cases.item_index[config_item]);
    for (int i = first; i <= last; i++) begin
      if (cases.item_kind[i] == ITEM_CURVE) begin
        group_curves.push_back(cases.item_index[i]);
      end
    end
    for (int offset = 0; offset < 72; offset++) begin
      wait_idle();
      write_id = ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_TOLERANCE,
                                      cases.config_tolerance[cases.item_index[config_item]]));
      while (!ring.sample_time.exists(write_id)) begin
        @(posedge ring_clk);
      end
      if (ring.sample_time[write_id] > $realtime) begin
        #(ring.sample_time[write_id] - $realtime);
      end
      core_cycles(offset);
      core_reset_begin();
      for (int j = 0; j < 3; j++) begin
        send_queue.push_back(group_curves[(3 * offset + j) % group_curves.size()]);
      end
      core_reset_end();
      wait_idle();
      wait_transfer(0, "after a core reset in a configuration transfer");
    end
    check_after_reset("after the resets in configuration transfers", 0);

    // test mode, with scan_en low; scan_mode changes only while the synchronizer is quiet
    wait_idle();
    core_cycles(4);
    #(drive_delay);
    scan_mode = 1;
    core_reset_in_traffic("a core reset in test mode");
    core_cycles(4);
    #(drive_delay);
    scan_mode = 0;
  endtask

  task automatic test_ring_reset();
    int mixed;
    int short_file;
    int config_item;
    int first;
    int last;
    int ids[5];
    logic [47:0] reply;
    int write_id;
    int short_curves[$];

    mixed = load_cases("mixed.txt");
    short_file = load_cases("short.txt");
    east_mode = EAST_READY;
    west_mode = WEST_STEADY;
    for (int i = cases.file_first_item[short_file]; i <= cases.file_last_item[short_file]; i++) begin
      if (cases.item_kind[i] == ITEM_CURVE) begin
        short_curves.push_back(cases.item_index[i]);
      end
    end

    // in full traffic, with the reset values already programmed, and a command in each of the
    // first five ring cycles after the release
    find_group(short_file, 0, config_item, first, last);
    apply_config(cases.item_index[config_item]);
    push_items(first, first + 39);
    snapshot_exact("before the ring reset");
    push_items(first + 40, last);
    core_cycles($urandom_range(250, 50));
    if (send_queue.size() == 0 || expect_curve.size() == 0) begin
      fail("traffic ended before the ring reset");
    end
    $display("the ring reset at cycle %0d, %0d curves still queued", core_cycle, send_queue.size());
    ids[0] = ring.issue(ring_word(OPCODE_READ, 0, 0, REG_TOLERANCE, 0));
    ids[1] = ring.issue(ring_word(OPCODE_READ, 0, 0, REG_CLAMP, 0));
    ids[2] = ring.issue(ring_word(OPCODE_READ, 0, 0, REG_ENABLE, 0));
    ids[3] = ring.issue(ring_word(OPCODE_READ, 0, 0, REG_STATUS, 0));
    ids[4] = ring.issue(ring_word(OPCODE_READ, 0, 0, REG_CURVES, 0));
    ring.request_reset();
    ring.wait_reset_done();
    foreach (ids[i]) begin
      wait_reply(ids[i], "command after the ring reset release", reply);
      if (ring.sample_edge[ids[i]] != ring.last_reset_edge + 1 + i) begin
        fail("commands after the ring reset not on the first five ring cycles");
      end
    end
    wait_reply(ids[3], "STATUS read", reply);
    if (reply[0] || reply[2]) begin
      fail($sformatf("STATUS %03b just after a ring reset", reply[2:0]));
    end
    wait_reply(ids[4], "CURVES read", reply);
    if (reply[32] || reply[31:0] != 0) begin
      fail($sformatf("CURVES reads %08h with snapshot valid %0d just after a ring reset",
                     reply[31:0], reply[32]));
    end
    wait_idle();
    check_after_reset("after a ring reset in traffic", 0);

    // a programmed set replaced by the reset set while the east port is still busy
    find_group(mixed, 0, config_item, first, last);
    apply_config(cases.item_index[config_item]);
    push_items(first, last);
    while (send_queue.size() > 0) begin
      @(posedge core_clk);
    end
    core_cycles(64);
    if (expect_curve.size() == 0) begin
      fail("east traffic ended before the ring reset");
    end
    ring.request_reset();
    ring.wait_reset_done();
    wait_transfer(1, "after a ring reset");
    for (int i = 0; i < 40; i++) begin
      send_queue.push_back(short_curves[i]);
    end
    wait_idle();

    // a ring reset on each ring edge of one configuration transfer, from the edge after the one
    // that samples the write; the request is made at a falling edge, two edges ahead
    for (int offset = 1; offset <= 10; offset++) begin
      wait_idle();
      write_id = ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_CLAMP, 1));
      do begin
        @(negedge ring_clk);
      end while (!ring.sample_edge.exists(write_id)
                 || ring.edge_count + 2 < ring.sample_edge[write_id] + offset);
      ring.request_reset();
      ring.wait_reset_done();
      if (ring.last_reset_edge != ring.sample_edge[write_id] + offset) begin
        fail("ring reset not at the planned offset");
      end
      wait_transfer(0, "after a ring reset in a configuration transfer");
      for (int j = 0; j < 4; j++) begin
        send_queue.push_back(short_curves[(4 * offset + j) % short_curves.size()]);
      end
      wait_idle();
    end
    check_after_reset("after the ring resets in configuration transfers", 0);
  endtask

  task automatic test_both_reset();
    int mixed;
    int short_file;
    int config_item;
    int first;
    int last;
    int short_first;
    int short_last;

    mixed = load_cases("mixed.txt");
    short_file = load_cases("short.txt");
    east_mode = EAST_READY;
    west_mode = WEST_STEADY;

    find_group(mixed, 0, config_item, first, last);
    apply_config(cases.item_index[config_item]);
    snapshot_exact("before both resets");
    push_to_outlast(first, last, RESET_WAIT_MAX);
    while (count_curves == 0) begin
      @(posedge core_clk);
    end
    core_cycles($urandom_range(RESET_WAIT_MAX, 20));
    if (send_queue.size() == 0) begin
      fail("traffic ended before the resets");
    end
    $display("both resets at cycle %0d, %0d curves still queued", core_cycle, send_queue.size());

    // both fall on one ring drive point
    @(posedge ring_clk);
    ring.request_reset();
    #1ns;
    core_rst_n = 0;
    mark_reset_fall();
    core_reset_end();

    // the reset set is in force after both, so the curves offered from here on are default ones
    wait_flushed();
    send_queue.delete();
    find_group(short_file, 0, config_item, short_first, short_last);
    push_items(short_first, short_last);
    wait_idle();
    check_after_reset("after both resets", 0);
    snapshot_exact("after both resets");
  endtask

  task automatic test_ring();
    int mixed;
    int extremes;
    int short_file;
    int config_item;
    int first;
    int last;
    int ids[$];
    int write_id;
    logic [31:0] data;
    logic [31:0] tolerance;
    logic [31:0] clamp;
    logic [47:0] reply;
    logic [47:0] word;
    bit snapshot_valid;
    int first_busy;
    int last_busy;
    int config_index;
    logic [31:0] previous[3];

    mixed = load_cases("mixed.txt");
    extremes = load_cases("extremes.txt");
    short_file = load_cases("short.txt");
    east_mode = EAST_READY;
    west_mode = WEST_STEADY;
    wait_transfer(0, "after the first reset");

    // every address after reset; the mirror in the ring agent checks the values
    for (int address = 0; address < 16; address++) begin
      read_register(address, data, snapshot_valid);
      if (address >= REG_CURVES && address <= REG_STALLS && (data != 0 || snapshot_valid)) begin
        fail($sformatf("counter %0d reads %08h, snapshot valid %0d, before any snapshot",
                       address, data, snapshot_valid));
      end
      if (address == REG_STATUS && data != 0) begin
        fail($sformatf("STATUS reads %08h after reset", data));
      end
    end

    // writes to read-only and reserved addresses are ignored
    for (int address = REG_CURVES; address < 16; address++) begin
      word = ring_word(OPCODE_WRITE, 0, 0, address, $urandom);
      word[35:32] = 4'($urandom);
      ring.command(word, reply);
    end
    for (int address = REG_CURVES; address < 16; address++) begin
      read_register(address, data, snapshot_valid);
      if (address >= REG_CURVES && address <= REG_STATUS && (data != 0 || snapshot_valid)) begin
        fail($sformatf("register %0d reads %08h after a write to it", address, data));
      end
    end

    // one write: STATUS bit 1 high from the next read, and low from ring edge 11 after the write
    write_id = ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_TOLERANCE, 32'h40));
    for (int i = 0; i < 14; i++) begin
      ids.push_back(ring.issue(ring_word(OPCODE_READ, 0, 0, REG_STATUS, 0)));
    end
    first_busy = -1;
    last_busy = -1;
    foreach (ids[i]) begin
      wait_reply(ids[i], "STATUS read", reply);
      if (reply[1]) begin
        if (first_busy < 0) begin
          first_busy = i;
        end
        last_busy = i;
      end
    end
    $display("single write: STATUS bit 1 high in the reads %0d to %0d ring cycles after it",
             first_busy + 1, last_busy + 1);
    if (first_busy != 0) begin
      fail("STATUS bit 1 low in the read sampled on the ring edge after a write");
    end
    if (last_busy > 9) begin
      fail($sformatf("configuration transfer busy %0d ring cycles after its write",
                     last_busy + 1));
    end
    ids.delete();

    // bits above each register's width are ignored, in readback and in the core
    find_group(extremes, 14, config_item, first, last);
    if (cases.config_tolerance[cases.item_index[config_item]] != 32'hffff
        || cases.config_clamp[cases.item_index[config_item]] != 32'h7ff) begin
      fail("extremes.txt group 14 is not tolerance ffff, clamp 7ff");
    end
    write_config(32'hffffffff, 32'hffffffff, 32'hffffffff);
    wait_transfer(1, "wide writes");
    play(first, last);

    // adjacent writes at random points of a transfer in progress; the last write wins
    for (int group = 0; group < 8; group++) begin
      find_group(mixed, group, config_item, first, last);
      config_index = cases.item_index[config_item];
      tolerance = cases.config_tolerance[config_index];
      clamp = cases.config_clamp[config_index];
      wait_idle();
      ring.issue_gap($urandom_range(7));
      void'(ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_CLAMP, $urandom_range(1024, 1))));
      void'(ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_TOLERANCE, $urandom)));
      void'(ring.issue(ring_word(OPCODE_READ, 0, 0, REG_TOLERANCE, 0)));
      void'(ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_TOLERANCE, tolerance)));
      void'(ring.issue(ring_word(OPCODE_READ, 0, 0, REG_TOLERANCE, 0)));
      void'(ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_ENABLE,
                                 cases.config_enable[config_index])));
      ring.issue_gap($urandom_range(6));
      void'(ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_CLAMP, $urandom_range(1024, 1))));
      write_id = ring.issue(ring_word(OPCODE_WRITE, 0, 0, REG_CLAMP, clamp));
      wait_reply(write_id, "configuration write", reply);
      wait_transfer(0, "adjacent writes");
      read_register(REG_CLAMP, data, snapshot_valid);
      read_register(REG_TOLERANCE, data, snapshot_valid);
      push_items(first, first + 11 > last ? last : first + 11);
      wait_idle();
    end

    // counters after a known workload with stalls, then in traffic
    find_group(mixed, 4, config_item, first, last);
    apply_config(cases.item_index[config_item]);
    east_mode = EAST_STALL;
    push_items(first, last);
    core_cycles(200);
    east_mode = EAST_RANDOM;
    wait_idle();
    if (count_stalls == 0) begin
      fail("the stalled workload gave no stall cycles");
    end
    snapshot_exact("after stalled traffic");
    push_items(first, last);
    core_cycles(30);
    snapshot_consistent(0);
    void'(ring.issue(ring_word(OPCODE_SNAPSHOT, 0, 0, 0, 0)));
    snapshot_consistent(1);
    push_items(first, last);
    snapshot_late_second(5);
    snapshot_late_second(6);
    wait_idle();
    snapshot_exact("after a snapshot command while another was busy");

    // each counter read on each ring edge around the update of the read registers, with the
    // counters moved by stalled traffic between snapshots
    for (int order = 0; order < 4; order++) begin
      previous[0] = count_curves;
      previous[1] = count_vertices;
      previous[2] = count_stalls;
      east_mode = EAST_STALL;
      push_items(first, first + 9);
      core_cycles(150);
      east_mode = EAST_READY;
      wait_idle();
      if (count_curves == previous[0] || count_vertices == previous[1]
          || count_stalls == previous[2]) begin
        fail("traffic between timed snapshots left a counter unchanged");
      end
      snapshot_timed(previous, 1, order);
    end

    // a ring reset clears the read registers, which stay clear until the next snapshot although
    // the core still holds its copy of nonzero counters
    ring.request_reset();
    ring.wait_reset_done();
    for (int round = 0; round < 2; round++) begin
      for (int address = REG_CURVES; address <= REG_STALLS; address++) begin
        read_register(address, data, snapshot_valid);
        if (data != 0 || snapshot_valid) begin
          fail($sformatf("counter %0d reads %08h with snapshot valid %0d after a ring reset",
                         address, data, snapshot_valid));
        end
      end
      ring.wait_cycles(20);
    end
    wait_transfer(0, "after a ring reset");
    snapshot_exact("after the ring reset");

    // snapshot valid cleared by a core reset, then by a ring reset
    core_reset_begin();
    core_reset_end();
    check_after_reset("after a core reset", 0);
    snapshot_exact("after a core reset");
    ring.request_reset();
    ring.wait_reset_done();
    check_after_reset("after a ring reset", 0);

    // the first snapshot after a ring reset: read registers 0 and snapshot valid low before
    // ring edge 4
    previous[0] = 0;
    previous[1] = 0;
    previous[2] = 0;
    snapshot_timed(previous, 0, 0);

    // forwarding: commands with hops left, responses, and invalid words between them
    for (int i = 0; i < 64; i++) begin
      word = 48'({$urandom, $urandom});
      if (i % 2 == 0) begin
        word[44] = 0;
        word[43:40] = 4'($urandom_range(15, 1));
      end else begin
        word[44] = 1;
      end
      void'(ring.issue(word));
      ring.issue_gap($urandom_range(2));
    end
    for (int address = 0; address < 16; address++) begin
      read_register(address, data, snapshot_valid);
    end

    // commands that a node executes without effect
    for (int opcode = OPCODE_NOP; opcode < 8; opcode++) begin
      word = ring_word(opcode, 0, 0, $urandom_range(15), $urandom);
      word[35:32] = 4'($urandom);
      ring.command(word, reply);
    end

    // intake disabled by ENABLE bit 0
    find_group(short_file, 0, config_item, first, last);
    // the records offered meanwhile are withdrawn and replaced at random, and the block must take
    // the one on the port at the edge of the transfer
    write_config(32'h40, 32'h400, 32'h2);
    wait_transfer(1, "intake disabled");
    intake_disabled = 1;
    west_mode = WEST_RANDOM;
    push_items(first, first + 20);
    core_cycles(300);
    intake_disabled = 0;
    ring.write(REG_ENABLE, 3);
    wait_transfer(1, "intake enabled");
    wait_idle();
    west_mode = WEST_STEADY;

    play_switches("switch.txt");
  endtask

  // run
  initial begin
    int unsigned limit_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.689655;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    void'($urandom(seed));
    core_period = period_ns * 1ns;
    drive_delay = core_period * 0.1;
    ring_phase = $urandom_range(4900, 100) * 1ps;
    cases = new();
    $display("tess_tb: test %s, seed %0d, LANES %0d, core_clk period %0.6f ns, ring_clk phase %0t",
             test_name, seed, LANES, period_ns, ring_phase);

    fork
      forever begin
        #(core_period / 2);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1;
          #2.5ns;
          ring_clk = 0;
          #2.5ns;
        end
      end
    join_none

    limit_us = 100;
    fork
      begin
        #(limit_us * 1us);
        fail($sformatf("watchdog: test still running after %0d us", limit_us));
      end
    join_none

    // both resets are low from time zero, before the first clock edges
    #20ns;
    core_rst_n = 1;
    release_time = $realtime;
    ring.wait_reset_done();
    wait_transfer(0, "after the first reset");

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "counts": test_counts();
      "latency": test_latency();
      "extremes": test_extremes();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_reset": test_both_reset();
      "ring": test_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    $display("vertices checked %0d", vertices_checked);
    $display("stalled edges with the beat held %0d", held_edges);
    if (west_withdrawn + west_replaced > 0) begin
      $display("records not taken, then withdrawn %0d, replaced %0d", west_withdrawn, west_replaced);
    end
    $display("ring words checked %0d", ring.words_checked);
    if (!east_backpressure) begin
      $display("largest first-vertex delay from an idle block %0d cycles", max_idle_first_vertex);
      $display("largest first-vertex delay from the later of acceptance and the previous curve's last vertex %0d cycles",
               max_first_vertex);
      // the requirement's bound counts from the curve's acceptance
      $display("FIGURE first_vertex_cycles %0d", max_accepted_first_vertex);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
