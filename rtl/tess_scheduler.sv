module tess_scheduler
  import tess_pkg::*;
#(
  parameter int LANES = 3,
  parameter int RECORDS = 2
) (
  input  logic                                clk,
  input  logic                                rst,

  input  logic [8:0]                          queue_available,
  output logic [1:0]                          queue_pop,
  input  logic [1:0]                          queue_read_valid,
  input  logic [ENTRY_BITS-1:0]               queue_read_entry0,
  input  logic [ENTRY_BITS-1:0]               queue_read_entry1,

  input  logic [LANES-1:0][2:0]               credit_return,

  output logic [LANES-1:0]                    lane_valid,
  output logic [LANES-1:0][COUNT_BITS-1:0]    lane_k,
  output logic [LANES-1:0][1:0]               lane_select,
  output logic [RECORDS-1:0][ENTRY_BITS-1:0]  broadcast
);

  // The buffer counts entries held and entries in flight. 2 LANES + 2 is the smallest even depth at which
  // counts of 1 keep every lane busy with a queue read latency of 3, and the depth must stay even
  // because incoming entries are steered by slot parity.
  localparam int DEPTH = 2 * LANES + 2;
  localparam int POINTER_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int HELD_BITS = $clog2(DEPTH + 1);
  localparam int CURVES = 3;
  localparam int LENGTH_BITS = $clog2(LANES + 1);
  localparam int CREDITS = 512;

  // prefetch buffer, a ring of DEPTH entries with one-hot head and tail
  logic [DEPTH-1:0][ENTRY_BITS-1:0] slot_entry;
  logic [DEPTH-1:0][3:1]            slot_short;
  logic [DEPTH-1:0]                 head;
  logic [DEPTH-1:0]                 tail;
  logic                             tail_odd;
  logic [HELD_BITS-1:0]             held;
  logic [RECORDS:1]                 held_at_least;
  logic [HELD_BITS-1:0]             reserved;

  // run state
  logic [POINTER_BITS-1:0]          lane_pointer;
  logic [COUNT_BITS-1:0]            head_k;
  logic                             head_fresh;
  logic [COUNT_BITS-1:0]            head_remaining;
  logic [LANES:1]                   remaining_is;
  logic [LANES-1:0][9:0]            credit;
  logic [LANES-1:0]                 credit_ok;

  // incoming entries, steered by slot parity
  logic [1:0][ENTRY_BITS-1:0] incoming;
  logic [1:0][3:1]            incoming_short;
  logic [DEPTH-1:0]           slot_write;
  logic [1:0]                 arrivals;

  always_comb begin
    incoming[0] = tail_odd ? queue_read_entry1 : queue_read_entry0;
    incoming[1] = tail_odd ? queue_read_entry0 : queue_read_entry1;
    for (int h = 0; h < 2; h++) begin
      for (int j = 1; j <= 3; j++) begin
        incoming_short[h][j] = incoming[h][ENT_COUNT_LSB +: COUNT_BITS] <= COUNT_BITS'(j);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      slot_write[i] = (tail[i] & queue_read_valid[0]) | (tail[(i + DEPTH - 1) % DEPTH] & queue_read_valid[1]);
    end
    arrivals = 2'(queue_read_valid[0]) + 2'(queue_read_valid[1]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (slot_write[i]) begin
        slot_entry[i] <= incoming[i % 2];
        slot_short[i] <= incoming_short[i % 2];
      end
    end
  end

  // curves at the head of the buffer
  logic [CURVES-1:0][DEPTH-1:0]      window;
  logic [CURVES-1:0][COUNT_BITS-1:0] curve_count;
  logic [CURVES-1:0][3:1]            curve_short;
  logic [RECORDS-1:0][ENTRY_BITS-1:0] window_entry;

  always_comb begin
    for (int c = 0; c < CURVES; c++) begin
      for (int i = 0; i < DEPTH; i++) begin
        window[c][i] = head[(i + DEPTH - c) % DEPTH];
      end
    end
    curve_count = '0;
    curve_short = '0;
    window_entry = '0;
    for (int c = 0; c < CURVES; c++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (window[c][i]) begin
          curve_count[c] |= slot_entry[i][ENT_COUNT_LSB +: COUNT_BITS];
          curve_short[c] |= slot_short[i];
        end
      end
    end
    for (int r = 0; r < RECORDS; r++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (window[r][i]) begin
          window_entry[r] |= slot_entry[i];
        end
      end
    end
  end

  // vertices left in the head curve, exact up to LANES
  logic [LANES:1]        head_is;
  logic [COUNT_BITS-1:0] head_total;

  always_comb begin
    for (int r = 1; r <= LANES; r++) begin
      if (r == 1) begin
        head_is[r] = head_fresh ? 1'b0 : remaining_is[r];
      end else if (r == 2) begin
        head_is[r] = head_fresh ? curve_short[0][1] : remaining_is[r];
      end else begin
        head_is[r] = head_fresh ? (curve_short[0][r - 1] & ~curve_short[0][r - 2]) : remaining_is[r];
      end
    end
    head_total = head_fresh ? curve_count[0] + COUNT_BITS'(1) : head_remaining;
  end

  // curve, k and vertices left at each position of the run
  logic [LANES:0][1:0]            position_curve;
  logic [LANES:0][COUNT_BITS-1:0] position_k;
  logic [LANES:0][COUNT_BITS-1:0] position_remaining;

  // a curve of count n has n + 1 vertices, so the second curve ends before offset d when n <= d - 1
  always_comb begin
    for (int x = 0; x <= LANES; x++) begin
      position_curve[x] = 2'd0;
      position_k[x] = head_k + COUNT_BITS'(x);
      position_remaining[x] = head_total - COUNT_BITS'(x);
      for (int r = 1; r <= x; r++) begin
        int offset;
        offset = x - r;
        if (head_is[r]) begin
          if (offset < 2 || !curve_short[1][(offset > 1) ? offset - 1 : 1]) begin
            position_curve[x] = 2'd1;
            position_k[x] = COUNT_BITS'(offset);
            position_remaining[x] = curve_count[1] + COUNT_BITS'(1) - COUNT_BITS'(offset);
          end else if (curve_short[1][1]) begin
            position_curve[x] = 2'd2;
            position_k[x] = COUNT_BITS'(offset - 2);
            position_remaining[x] = curve_count[2] + COUNT_BITS'(1) - COUNT_BITS'(offset - 2);
          end else begin
            position_curve[x] = 2'd2;
            position_k[x] = COUNT_BITS'(offset - 3);
            position_remaining[x] = curve_count[2] + COUNT_BITS'(1) - COUNT_BITS'(offset - 3);
          end
        end
      end
    end
  end

  // run: slots up to the first one without a curve or a credit
  logic [LANES-1:0][POINTER_BITS-1:0] slot_lane;
  logic [LANES-1:0]                   slot_credit;
  logic [LANES-1:0]                   slot_valid;
  logic [LANES:0]                     run_end;

  always_comb begin
    for (int x = 0; x < LANES; x++) begin
      slot_lane[x] = POINTER_BITS'((int'(lane_pointer) + x) % LANES);
      slot_credit[x] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (int'(slot_lane[x]) == l) begin
          slot_credit[x] = credit_ok[l];
        end
      end
      slot_valid[x] = held_at_least[int'(position_curve[x]) + 1] & slot_credit[x];
      if (x > 0) begin
        slot_valid[x] = slot_valid[x] & slot_valid[x - 1];
      end
    end
    run_end[0] = ~slot_valid[0];
    for (int x = 1; x < LANES; x++) begin
      run_end[x] = slot_valid[x - 1] & ~slot_valid[x];
    end
    run_end[LANES] = slot_valid[LANES - 1];
  end

  // state after the run
  logic [1:0]                  retire;
  logic [COUNT_BITS-1:0]       next_k;
  logic [COUNT_BITS-1:0]       next_remaining;
  logic [POINTER_BITS-1:0]     next_pointer;
  logic [LENGTH_BITS-1:0]      run_length;

  always_comb begin
    retire = '0;
    next_k = '0;
    next_remaining = '0;
    next_pointer = '0;
    run_length = '0;
    for (int x = 0; x <= LANES; x++) begin
      if (run_end[x]) begin
        retire |= position_curve[x];
        next_k |= position_k[x];
        next_remaining |= position_remaining[x];
        next_pointer |= POINTER_BITS'((int'(lane_pointer) + x) % LANES);
        run_length |= LENGTH_BITS'(x);
      end
    end
  end

  // lane outputs
  logic [LANES-1:0] lane_used;

  always_comb begin
    lane_used = '0;
    for (int x = 0; x < LANES; x++) begin
      if (slot_valid[x]) begin
        lane_used[slot_lane[x]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < LANES; x++) begin
      lane_k[slot_lane[x]] <= position_k[x];
      lane_select[slot_lane[x]] <= position_curve[x];
    end
    broadcast <= window_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_used;
    end
  end

  // run state update
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pointer <= '0;
      head_k <= '0;
      head_fresh <= 1'b1;
      remaining_is <= '0;
    end else begin
      lane_pointer <= next_pointer;
      head_k <= next_k;
      head_fresh <= next_k == '0;
      for (int r = 1; r <= LANES; r++) begin
        remaining_is[r] <= next_remaining == COUNT_BITS'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    head_remaining <= next_remaining;
  end

  // lane credits
  logic [LANES-1:0][9:0] credit_sum;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      credit_sum[l] = credit[l] + 10'(credit_return[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= 10'(CREDITS);
      end
      credit_ok <= '1;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= credit_sum[l] - 10'(lane_used[l]);
        credit_ok[l] <= lane_used[l] ? credit_sum[l] > 10'd1 : credit_sum[l] != '0;
      end
    end
  end

  // prefetch: pop while the buffer has room for every entry held or in flight
  logic [HELD_BITS-1:0] space;
  logic [1:0]           pop_next;
  logic [HELD_BITS-1:0] held_next;

  always_comb begin
    space = HELD_BITS'(DEPTH) - reserved + HELD_BITS'(retire);
    if (space >= HELD_BITS'(2) && queue_available >= 9'(queue_pop) + 9'd2) begin
      pop_next = 2'd2;
    end else if (space != '0 && queue_available > 9'(queue_pop)) begin
      pop_next = 2'd1;
    end else begin
      pop_next = 2'd0;
    end
    held_next = held + HELD_BITS'(arrivals) - HELD_BITS'(retire);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_pop <= '0;
      reserved <= '0;
      held <= '0;
      held_at_least <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      tail_odd <= 1'b0;
    end else begin
      queue_pop <= pop_next;
      reserved <= reserved - HELD_BITS'(retire) + HELD_BITS'(pop_next);
      held <= held_next;
      for (int c = 1; c <= RECORDS; c++) begin
        held_at_least[c] <= held_next >= HELD_BITS'(c);
      end
      case (retire)
        2'd1: head <= {head[DEPTH-2:0], head[DEPTH-1]};
        2'd2: head <= {head[DEPTH-3:0], head[DEPTH-1:DEPTH-2]};
        default: head <= head;
      endcase
      case (arrivals)
        2'd1: tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
        2'd2: tail <= {tail[DEPTH-3:0], tail[DEPTH-1:DEPTH-2]};
        default: tail <= tail;
      endcase
      tail_odd <= tail_odd ^ arrivals[0];
    end
  end

  // slot order checks
  // Vertex s must reach lane s mod LANES as slot (s div LANES) mod 512 of that lane. The position and
  // index counters feed the assertions alone.
  logic [10:0]           position;
  logic [LANES-1:0][8:0] lane_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      lane_index <= '0;
    end else begin
      position <= 11'((int'(position) + int'(run_length)) % (LANES * 512));
      for (int l = 0; l < LANES; l++) begin
        lane_index[l] <= lane_index[l] + 9'(lane_used[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (9'(queue_pop) <= queue_available);
      assert (queue_read_valid != 2'b10);
      assert (int'(held) + int'(arrivals) <= DEPTH);
      assert (int'(lane_pointer) == int'(position) % LANES);
      for (int x = 0; x < LANES; x++) begin
        if (slot_valid[x]) begin
          assert (int'(lane_index[slot_lane[x]]) == ((int'(position) + x) / LANES) % 512);
        end
      end
    end
  end

endmodule
