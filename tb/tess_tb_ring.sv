module tess_tb_ring (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import tess_tb_pkg::*;

  // a word sampled on edge e leaves from the output register loaded on edge e + 1
  localparam int LATENCY = 1;

  int unsigned edge_count = 0;
  int unsigned words_checked = 0;
  bit reset_request = 0;
  bit reset_active = 1;
  int unsigned last_reset_edge = 0;

  // words waiting for their cycle, with gaps as invalid entries
  logic [47:0] send_word[$];
  bit send_valid[$];
  int send_id[$];

  // words inside the node, by the edge that loads them into the output register
  int flight_id[$];
  logic [47:0] flight_word[$];
  int unsigned flight_edge[$];

  logic [47:0] response[int];
  int unsigned response_edge[int];
  bit lost[int];
  int unsigned sample_edge[int];
  realtime sample_time[int];
  int next_id = 0;

  // registers as the commands executed so far leave them
  logic [31:0] mirror[16];

  initial begin
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    reset_mirror();
  end

  function automatic void fail(string reason);
    $display("BENCH FAIL: ring: %s (ring edge %0d, time %0t)", reason, edge_count, $realtime);
    $error("ring: %s", reason);
    $finish;
  endfunction

  function automatic void reset_mirror();
    foreach (mirror[i]) begin
      mirror[i] = '0;
    end
    mirror[REG_TOLERANCE] = 32'h0040;
    mirror[REG_CLAMP] = 32'h0400;
    mirror[REG_ENABLE] = 32'h3;
  endfunction

  function automatic logic [31:0] register_mask(int address);
    case (address)
      REG_TOLERANCE: return 32'hffff;
      REG_CLAMP: return 32'h7ff;
      REG_ENABLE: return 32'h3;
      default: return 32'h0;
    endcase
  endfunction

  // queue a word for the next free ring cycle; words queued together go on adjacent cycles
  function automatic int issue(logic [47:0] word);
    int id;
    id = next_id;
    next_id++;
    send_word.push_back(word);
    send_valid.push_back(1);
    send_id.push_back(id);
    return id;
  endfunction

  function automatic void issue_gap(int cycles);
    for (int i = 0; i < cycles; i++) begin
      send_word.push_back(48'({$urandom, $urandom}));
      send_valid.push_back(0);
      send_id.push_back(-1);
    end
  endfunction

  // words still queued when it is called go out from the first cycle after the release
  function automatic void request_reset();
    reset_request = 1;
  endfunction

  task automatic wait_reset_done();
    while (reset_request || reset_active) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_response(int id, output logic [47:0] word, output bit was_lost);
    while (!response.exists(id) && !lost.exists(id)) begin
      @(posedge ring_clk);
    end
    was_lost = lost.exists(id);
    word = was_lost ? '0 : response[id];
  endtask

  task automatic command(logic [47:0] word, output logic [47:0] reply);
    int id;
    bit was_lost;
    id = issue(word);
    wait_response(id, reply, was_lost);
    if (was_lost) begin
      fail($sformatf("command %012h lost without a ring reset", word));
    end
  endtask

  task automatic write(int address, logic [31:0] data);
    logic [47:0] reply;
    command(ring_word(OPCODE_WRITE, 0, 0, address, data), reply);
  endtask

  task automatic read(int address, output logic [31:0] data, output bit snapshot_valid);
    logic [47:0] reply;
    command(ring_word(OPCODE_READ, 0, 0, address, $urandom), reply);
    data = reply[31:0];
    snapshot_valid = reply[32];
  endtask

  task automatic snapshot();
    logic [47:0] reply;
    command(ring_word(OPCODE_SNAPSHOT, 0, 0, 0, 0), reply);
  endtask

  // drive
  initial begin
    forever begin
      @(posedge ring_clk);
      #1ns;
      if (reset_active) begin
        ring_rst_n = 1;
        reset_active = 0;
        reset_request = 0;
      end else if (reset_request) begin
        ring_rst_n = 0;
        reset_active = 1;
      end

      if (!reset_active && send_word.size() > 0) begin
        ring_in_valid = send_valid[0];
        ring_in_data = send_word[0];
        if (send_valid[0]) begin
          flight_id.push_back(send_id[0]);
          flight_word.push_back(send_word[0]);
          flight_edge.push_back(edge_count + 1 + LATENCY);
          sample_edge[send_id[0]] = edge_count + 1;
          sample_time[send_id[0]] = $realtime + 4ns;
        end
        void'(send_word.pop_front());
        void'(send_valid.pop_front());
        void'(send_id.pop_front());
      end else begin
        ring_in_valid = 0;
        ring_in_data = 48'({$urandom, $urandom});
      end
    end
  end

  // a reset edge empties the node, and the mirror returns to the reset values
  always @(posedge ring_clk) begin
    edge_count = edge_count + 1;
    if (!ring_rst_n) begin
      last_reset_edge = edge_count;
      while (flight_id.size() > 0 && flight_edge[flight_id.size() - 1] >= edge_count) begin
        lost[flight_id[flight_id.size() - 1]] = 1;
        void'(flight_id.pop_back());
        void'(flight_word.pop_back());
        void'(flight_edge.pop_back());
      end
      reset_mirror();
    end
  end

  // check what the output register holds after each edge
  always @(negedge ring_clk) begin
    if (edge_count > 0) begin
      if (flight_id.size() > 0 && flight_edge[0] == edge_count) begin
        check_output(flight_id[0], flight_word[0]);
        void'(flight_id.pop_front());
        void'(flight_word.pop_front());
        void'(flight_edge.pop_front());
      end else if (ring_out_valid) begin
        fail($sformatf("word %012h at the output with no word due", ring_out_data));
      end
    end
  end

  function automatic void check_output(int id, logic [47:0] word);
    logic [47:0] expected;
    int address;
    int opcode;

    if (!ring_out_valid) begin
      fail($sformatf("no output for word %012h sampled on edge %0d", word, sample_edge[id]));
      return;
    end
    response[id] = ring_out_data;
    response_edge[id] = edge_count;
    words_checked++;

    // responses pass unchanged, commands with hops left lose one hop
    if (word[44]) begin
      if (ring_out_data != word) begin
        fail($sformatf("response %012h forwarded as %012h", word, ring_out_data));
      end
      return;
    end
    if (word[43:40] != 0) begin
      expected = word;
      expected[43:40] = word[43:40] - 1;
      if (ring_out_data != expected) begin
        fail($sformatf("command %012h forwarded as %012h, expected %012h", word, ring_out_data,
                       expected));
      end
      return;
    end

    // executed here
    address = int'(word[39:36]);
    opcode = int'(word[47:45]);
    expected = word;
    expected[44] = 1;
    expected[35:33] = 0;
    if (opcode != OPCODE_READ) begin
      if (ring_out_data != expected) begin
        fail($sformatf("command %012h answered %012h, expected %012h", word, ring_out_data,
                       expected));
      end
      if (opcode == OPCODE_WRITE) begin
        mirror[address] = word[31:0] & register_mask(address);
      end
      return;
    end

    if (ring_out_data[47:33] != expected[47:33]) begin
      fail($sformatf("read %012h answered %012h, expected bits 47:33 of %012h", word,
                     ring_out_data, expected));
    end
    if (address == REG_STATUS) begin
      if (ring_out_data[31:3] != 0) begin
        fail($sformatf("STATUS reads %08h, bits 31:3 not zero", ring_out_data[31:0]));
      end
      if (ring_out_data[32] != ring_out_data[0]) begin
        fail($sformatf("STATUS read answered %012h, snapshot valid in bit 32 differs from bit 0",
                       ring_out_data));
      end
    end else if (address < REG_CURVES || address > REG_STALLS) begin
      if (ring_out_data[31:0] != mirror[address]) begin
        fail($sformatf("register %0d reads %08h, expected %08h", address, ring_out_data[31:0],
                       mirror[address]));
      end
    end
  endfunction

endmodule
