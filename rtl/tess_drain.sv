module tess_drain
  import tess_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_port,

  input  logic [LANES-1:0][9:0]         lane_written,
  output logic [LANES-1:0][3:0]         read_enable,
  output logic [LANES-1:0][3:0][6:0]    read_address,
  input  logic [LANES-1:0][3:0][63:0]   read_data,
  output logic [LANES-1:0][2:0]         credit_return,

  output logic                          vout_valid,
  input  logic                          vout_ready,
  output logic [255:0]                  vout_data,
  output logic [3:0]                    vout_mask,

  output logic [2:0]                    vertices_sent,
  output logic                          east_stall
);

  // A beat takes at most one vertex from each lane, the lanes' own rate.
  localparam int SLOTS = LANES;
  localparam int POINTER_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  // The skid buffer takes every beat that is selected and not yet in the output register, so it holds
  // the two beats in flight and the one being selected.
  localparam int SKID = 3;

  // read position
  // A lane never holds more than 512 unread vertices, so written differing from count means one is unread.
  logic [POINTER_BITS-1:0]  lane_pointer;
  logic [LANES-1:0][9:0]    read_count;
  logic [1:0]               committed;

  // selection of up to SLOTS written vertices, vertex q from lane (pointer + q) mod LANES
  logic [LANES-1:0]       unread;
  logic [SLOTS-1:0]       slot_unread;
  logic                   taking;
  logic [SLOTS-1:0]       take;
  logic [LANES-1:0]       lane_take;
  logic [POINTER_BITS-1:0] next_pointer;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      unread[l] = lane_written[l] != read_count[l];
    end
    for (int q = 0; q < SLOTS; q++) begin
      slot_unread[q] = unread[(int'(lane_pointer) + q) % LANES];
    end
    taking = committed < 2'(SKID);
    for (int q = 0; q < SLOTS; q++) begin
      taking = taking & slot_unread[q];
      take[q] = taking;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_take[l] = take[(l + LANES - int'(lane_pointer)) % LANES];
    end
    next_pointer = lane_pointer;
    for (int q = 0; q < SLOTS; q++) begin
      if (take[q]) begin
        next_pointer = POINTER_BITS'((int'(lane_pointer) + q + 1) % LANES);
      end
    end
  end

  // bank reads, bank count mod 4 at row (count div 4) mod 128
  logic [LANES-1:0][6:0] lane_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pointer <= '0;
      read_count <= '0;
      read_enable <= '0;
      credit_return <= '0;
    end else begin
      lane_pointer <= next_pointer;
      for (int l = 0; l < LANES; l++) begin
        if (lane_take[l]) begin
          read_count[l] <= read_count[l] + 10'd1;
        end
        for (int b = 0; b < 4; b++) begin
          read_enable[l][b] <= lane_take[l] & (read_count[l][1:0] == 2'(b));
        end
        credit_return[l] <= 3'(lane_take[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_address[l] <= read_count[l][8:2];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 4; b++) begin
        read_address[l][b] = lane_address[l];
      end
    end
  end

  // beat pipeline of issue (bank read) and fetch (bank output)
  logic                          issue_valid;
  logic [SLOTS-1:0]              issue_mask;
  logic [POINTER_BITS-1:0]       issue_pointer;
  logic [LANES-1:0][1:0]         issue_bank;
  logic                          fetch_valid;
  logic [SLOTS-1:0]              fetch_mask;
  logic [POINTER_BITS-1:0]       fetch_pointer;
  logic [LANES-1:0][1:0]         fetch_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      issue_valid <= take[0];
      fetch_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_mask <= take;
    issue_pointer <= lane_pointer;
    for (int l = 0; l < LANES; l++) begin
      issue_bank[l] <= read_count[l][1:0];
    end
    fetch_mask <= issue_mask;
    fetch_pointer <= issue_pointer;
    fetch_bank <= issue_bank;
  end

  // packing straight from the bank outputs
  logic [LANES-1:0][63:0] lane_data;
  logic [SLOTS-1:0][63:0] beat;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_data[l] = read_data[l][fetch_bank[l]];
    end
    for (int q = 0; q < SLOTS; q++) begin
      beat[q] = lane_data[(int'(fetch_pointer) + q) % LANES];
    end
  end

  // skid buffer and east output register
  logic [SKID-1:0][SLOTS*64-1:0] skid_data;
  logic [SKID-1:0][SLOTS-1:0]    skid_mask;
  logic [1:0]                    skid_head;
  logic [1:0]                    skid_tail;
  logic [1:0]                    skid_count;
  logic                          skid_any;
  logic                          load;
  logic                          push;
  logic                          pop;
  logic                          moved;

  always_comb begin
    skid_any = skid_count != '0;
    load = ~vout_valid | vout_ready;
    pop = load & skid_any;
    push = fetch_valid & ~(load & ~skid_any);
    moved = load & (skid_any | fetch_valid);
  end

  // The data registers hold the complement, so that the flip-flops' inverted outputs drive the port and
  // the output select without an inverter on every bit.
  logic [SLOTS*64-1:0] east_data;
  logic [SLOTS*64-1:0] east_complement;

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_tail] <= ~beat;
      skid_mask[skid_tail] <= fetch_mask;
    end
    if (load) begin
      east_complement <= skid_any ? skid_data[skid_head] : ~beat;
      vout_mask <= 4'(skid_any ? skid_mask[skid_head] : fetch_mask);
    end
  end

  assign east_data = ~east_complement;

  // slots past LANES are never valid and repeat the registers of the lower slots
  for (genvar q = 0; q < 4; q++) begin : g_east_slot
    assign vout_data[64*q +: 64] = east_data[64*(q % SLOTS) +: 64];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      committed <= '0;
    end else begin
      if (pop) begin
        skid_head <= (skid_head == 2'(SKID - 1)) ? '0 : skid_head + 2'd1;
      end
      if (push) begin
        skid_tail <= (skid_tail == 2'(SKID - 1)) ? '0 : skid_tail + 2'd1;
      end
      skid_count <= skid_count + 2'(push) - 2'(pop);
      committed <= committed + 2'(take[0]) - 2'(moved);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port | rst) begin
      vout_valid <= 1'b0;
    end else if (load) begin
      vout_valid <= skid_any | fetch_valid;
    end
  end

  // counter events, one cycle after the edge that takes the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      vertices_sent <= '0;
      east_stall <= 1'b0;
    end else begin
      vertices_sent <= (vout_valid & vout_ready) ? 3'(vout_mask[0]) + 3'(vout_mask[1]) + 3'(vout_mask[2]) + 3'(vout_mask[3]) : 3'd0;
      east_stall <= vout_valid & ~vout_ready;
    end
  end

  // the checks below hold from the first reset on: from a random start state they hold nothing before
  // it. The flag only feeds checks, so synthesis drops it
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (int'(committed) == int'(issue_valid) + int'(fetch_valid) + int'(skid_count));
      assert (!push || int'(skid_count) < SKID);
      assert (!vout_valid || vout_mask inside {4'b0001, 4'b0011, 4'b0111, 4'b1111});
      // Indexes of the reads that the equivalence reference lists as able to pass their arrays' ends. The
      // reads of unread, take and lane_data take their index modulo LANES, which stays in range while its
      // dividend is not negative; the index of take subtracts the pointer, so the pointers must name a lane.
      // Their registers can hold a value past the last lane only at three lanes. The skid buffer's head and
      // tail, which index skid_data and skid_mask, wrap at SKID.
      assert (int'(lane_pointer) < LANES)
        else $error("tess_drain: lane pointer %0d with %0d lanes", lane_pointer, LANES);
      assert (!fetch_valid || int'(fetch_pointer) < LANES)
        else $error("tess_drain: fetched beat's lane pointer %0d with %0d lanes", fetch_pointer, LANES);
      assert (int'(skid_head) < SKID)
        else $error("tess_drain: skid head %0d past its %0d entries", skid_head, SKID);
      assert (int'(skid_tail) < SKID)
        else $error("tess_drain: skid tail %0d past its %0d entries", skid_tail, SKID);
    end
  end

endmodule
