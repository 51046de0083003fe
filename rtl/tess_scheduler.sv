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

  // The prefetch counts entries held and entries in flight. An entry popped in a run's cycle can be in a
  // run three cycles later, so count-1 curves take five at three lanes and six at four. Three lanes keep
  // six and four lanes nine, the most that their record stages hold, which the mixed counts need at four.
  localparam int DEPTH = (LANES <= 2) ? 4 : ((LANES == 3) ? 6 : 9);
  localparam int POINTER_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int HELD_BITS = $clog2(DEPTH + 1);
  localparam int CURVES = 3;
  localparam int LENGTH_BITS = $clog2(LANES + 1);
  localparam int CREDITS = 512;
  localparam int RESIDUE_BITS = (RECORDS > 1) ? $clog2(RECORDS) : 1;
  localparam int STAGES = (DEPTH + RECORDS - 1) / RECORDS;
  localparam int FILL_BITS = $clog2(STAGES + 1);

  // counts of the curves held, in order, so that the first CURVES of them come straight from registers
  logic [DEPTH-1:0][COUNT_BITS-1:0] held_count;
  logic [DEPTH-1:0][3:1]            held_short;
  logic [HELD_BITS-1:0]             held;
  logic [CURVES-1:0]                held_over;
  logic [CURVES-1:0]                held_is;
  logic [HELD_BITS-1:0]             reserved;

  // run state
  logic [POINTER_BITS-1:0]          lane_pointer;
  logic [COUNT_BITS-1:0]            head_k;
  logic                             head_fresh;
  logic [LANES:1]                   remaining_is;
  logic [LANES-1:0][9:0]            credit;
  logic [LANES-1:0]                 credit_ok;

  // incoming counts
  logic [1:0][COUNT_BITS-1:0] incoming;
  logic [1:0][3:1]            incoming_short;
  logic [1:0]                 arrivals;

  always_comb begin
    incoming[0] = queue_read_entry0[ENT_COUNT_LSB +: COUNT_BITS];
    incoming[1] = queue_read_entry1[ENT_COUNT_LSB +: COUNT_BITS];
    for (int h = 0; h < 2; h++) begin
      for (int j = 1; j <= 3; j++) begin
        incoming_short[h][j] = incoming[h] <= COUNT_BITS'(j);
      end
    end
    arrivals = 2'(queue_read_valid[0]) + 2'(queue_read_valid[1]);
  end

  // curves at the head: the held ones, then the arrivals of this cycle
  // An arrival can be in the run of its own cycle. Its stage takes it at the end of the cycle, when the
  // lanes have yet to read the broadcast.
  logic [CURVES-1:0][COUNT_BITS-1:0] curve_count;
  logic [CURVES-1:0][3:1]            curve_short;
  logic [CURVES-1:0]                 curve_present;

  always_comb begin
    for (int c = 0; c < CURVES; c++) begin
      if (held_over[c]) begin
        curve_count[c] = held_count[c];
        curve_short[c] = held_short[c];
      end else if (held_is[c]) begin
        curve_count[c] = incoming[0];
        curve_short[c] = incoming_short[0];
      end else begin
        curve_count[c] = incoming[1];
        curve_short[c] = incoming_short[1];
      end
      curve_present[c] = held_over[c] | (held_is[c] & queue_read_valid[0]);
      if (c > 0) begin
        curve_present[c] = curve_present[c] | (held_is[c - 1] & queue_read_valid[1]);
      end
    end
  end

  // vertices left in the head curve, exact up to LANES
  logic [LANES:1]        head_is;
  logic [COUNT_BITS-1:0] head_left;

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
    head_left = curve_count[0] + COUNT_BITS'(1) - head_k;
  end

  // curve and k at each position of the run, and whether r vertices of the curve are left there
  logic [LANES:0][1:0]            position_curve;
  logic [LANES:0][COUNT_BITS-1:0] position_k;
  logic [LANES:0][LANES:1]        position_left_is;

  // a curve of count n has n + 1 vertices, so the second curve ends before offset d when n <= d - 1
  always_comb begin
    for (int x = 0; x <= LANES; x++) begin
      position_curve[x] = 2'd0;
      position_k[x] = head_k + COUNT_BITS'(x);
      for (int left = 1; left <= LANES; left++) begin
        position_left_is[x][left] = head_left == COUNT_BITS'(left + x);
      end
      for (int r = 1; r <= x; r++) begin
        int offset;
        offset = x - r;
        if (head_is[r]) begin
          if (offset < 2 || !curve_short[1][(offset > 1) ? offset - 1 : 1]) begin
            position_curve[x] = 2'd1;
            position_k[x] = COUNT_BITS'(offset);
            for (int left = 1; left <= LANES; left++) begin
              position_left_is[x][left] = curve_count[1] == COUNT_BITS'(left + offset - 1);
            end
          end else if (curve_short[1][1]) begin
            position_curve[x] = 2'd2;
            position_k[x] = COUNT_BITS'(offset - 2);
            for (int left = 1; left <= LANES; left++) begin
              position_left_is[x][left] = curve_count[2] == COUNT_BITS'(left + offset - 3);
            end
          end else begin
            position_curve[x] = 2'd2;
            position_k[x] = COUNT_BITS'(offset - 3);
            for (int left = 1; left <= LANES; left++) begin
              position_left_is[x][left] = curve_count[2] == COUNT_BITS'(left + offset - 4);
            end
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
      slot_valid[x] = curve_present[position_curve[x]] & slot_credit[x];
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
  logic [LANES:1]              next_remaining_is;
  logic [POINTER_BITS-1:0]     next_pointer;
  logic [LENGTH_BITS-1:0]      run_length;

  always_comb begin
    retire = '0;
    next_k = '0;
    next_remaining_is = '0;
    next_pointer = '0;
    run_length = '0;
    for (int x = 0; x <= LANES; x++) begin
      if (run_end[x]) begin
        retire |= position_curve[x];
        next_k |= position_k[x];
        next_pointer |= POINTER_BITS'((int'(lane_pointer) + x) % LANES);
        run_length |= LENGTH_BITS'(x);
        next_remaining_is |= position_left_is[x];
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

  // Curve c is broadcast as record c mod RECORDS, since a run spans at most RECORDS consecutive curves.
  logic [RESIDUE_BITS-1:0]               head_residue;
  logic [LANES:0][RESIDUE_BITS-1:0]      position_residue;

  always_comb begin
    for (int x = 0; x <= LANES; x++) begin
      position_residue[x] = RESIDUE_BITS'((int'(head_residue) + int'(position_curve[x])) % RECORDS);
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < LANES; x++) begin
      lane_k[slot_lane[x]] <= position_k[x];
      lane_select[slot_lane[x]] <= 2'(position_residue[x]);
    end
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
        remaining_is[r] <= next_remaining_is[r];
      end
    end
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
  // The pop leaves without a register, so that the entry can reach a run three cycles later. It is found for
  // each number of retired curves and chosen when the run is known, because the run ends late in the cycle.
  logic [2:0][HELD_BITS-1:0] space;
  logic [2:0][1:0]           pop_after;
  logic [2:0][HELD_BITS-1:0] reserved_after;
  logic [HELD_BITS-1:0]      held_next;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      space[n] = HELD_BITS'(DEPTH) - reserved + HELD_BITS'(n);
      if (RECORDS > 1 && space[n] >= HELD_BITS'(2) && queue_available >= 9'd2) begin
        pop_after[n] = 2'd2;
      end else if (space[n] != '0 && queue_available != '0) begin
        pop_after[n] = 2'd1;
      end else begin
        pop_after[n] = 2'd0;
      end
      reserved_after[n] = reserved - HELD_BITS'(n) + HELD_BITS'(pop_after[n]);
    end
    queue_pop = pop_after[retire];
    held_next = held + HELD_BITS'(arrivals) - HELD_BITS'(retire);
  end

  // The counts move up by the curves retired, and arrivals join behind the ones held. The places of the
  // arrivals are found for each number of retired curves, and chosen when the run is known.
  logic [DEPTH+1:0][COUNT_BITS-1:0] count_above;
  logic [DEPTH+1:0][3:1]            short_above;
  logic [2:0][DEPTH-1:0]            first_place;
  logic [2:0][DEPTH-1:0]            second_place;
  logic [DEPTH-1:0]                 first_here;
  logic [DEPTH-1:0]                 second_here;
  logic [DEPTH-1:0]                 moved_here;

  always_comb begin
    count_above = {(2 * COUNT_BITS)'(0), held_count};
    short_above = {6'(0), held_short};
    for (int n = 0; n < 3; n++) begin
      for (int p = 0; p < DEPTH; p++) begin
        first_place[n][p] = queue_read_valid[0] & (int'(held) - n == p);
        second_place[n][p] = queue_read_valid[1] & (int'(held) - n + 1 == p);
      end
    end
    first_here = first_place[retire];
    second_here = second_place[retire];
    moved_here = ~(first_here | second_here);
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < DEPTH; p++) begin
      held_count[p] <= ({COUNT_BITS{first_here[p]}} & incoming[0]) | ({COUNT_BITS{second_here[p]}} & incoming[1])
                     | ({COUNT_BITS{moved_here[p]}} & count_above[p + int'(retire)]);
      held_short[p] <= ({3{first_here[p]}} & incoming_short[0]) | ({3{second_here[p]}} & incoming_short[1])
                     | ({3{moved_here[p]}} & short_above[p + int'(retire)]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      held <= '0;
      held_over <= '0;
      held_is <= CURVES'(1);
    end else begin
      reserved <= reserved_after[retire];
      held <= held_next;
      for (int c = 0; c < CURVES; c++) begin
        held_over[c] <= held_next > HELD_BITS'(c);
        held_is[c] <= held_next == HELD_BITS'(c);
      end
    end
  end

  // entries by record
  // Each record is a queue of the entries of its curves, and its first stage drives the broadcast. A curve
  // leaves its stage one cycle after the run that retires it, because the lanes read the record in that cycle.
  // Entries held and in flight never exceed DEPTH, counting the curves retired in the cycle before, so a
  // record never holds more than STAGES. The stages hold the complement, so that the flip-flops' inverted
  // outputs drive the broadcast and the next stage without an inverter on every bit.
  logic [RECORDS-1:0][STAGES-1:0][ENTRY_BITS-1:0] stage_complement;
  logic [RECORDS-1:0][FILL_BITS-1:0]              stage_fill;
  logic [RECORDS-1:0]                             stage_pop;
  logic [RECORDS-1:0]                             stage_push;
  logic [RECORDS-1:0][ENTRY_BITS-1:0]             stage_incoming;
  logic [RESIDUE_BITS-1:0]                        tail_residue;

  if (RECORDS == 1) begin : g_single
    always_comb begin
      stage_push[0] = queue_read_valid[0];
      stage_incoming[0] = queue_read_entry0;
    end
  end else begin : g_records
    always_comb begin
      for (int r = 0; r < RECORDS; r++) begin
        stage_push[r] = (int'(tail_residue) == r) ? queue_read_valid[0]
                      : (((int'(tail_residue) + 1) % RECORDS == r) & queue_read_valid[1]);
        stage_incoming[r] = (int'(tail_residue) == r) ? queue_read_entry0 : queue_read_entry1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      for (int i = 0; i < STAGES - 1; i++) begin
        if (stage_pop[r]) begin
          stage_complement[r][i] <= stage_complement[r][i + 1];
        end
      end
      for (int i = 0; i < STAGES; i++) begin
        if (stage_push[r] && int'(stage_fill[r]) - int'(stage_pop[r]) == i) begin
          stage_complement[r][i] <= ~stage_incoming[r];
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      broadcast[r] = ~stage_complement[r][0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_residue <= '0;
      tail_residue <= '0;
      stage_fill <= '0;
      stage_pop <= '0;
    end else begin
      head_residue <= RESIDUE_BITS'((int'(head_residue) + int'(retire)) % RECORDS);
      tail_residue <= RESIDUE_BITS'((int'(tail_residue) + int'(arrivals)) % RECORDS);
      for (int r = 0; r < RECORDS; r++) begin
        stage_fill[r] <= stage_fill[r] + FILL_BITS'(stage_push[r]) - FILL_BITS'(stage_pop[r]);
        stage_pop[r] <= (r - int'(head_residue) + RECORDS) % RECORDS < int'(retire);
      end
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
      assert (9'(queue_pop) <= queue_available);
      assert (queue_read_valid != 2'b10);
      assert (int'(held) + int'(arrivals) <= DEPTH);
      for (int r = 0; r < RECORDS; r++) begin
        assert (int'(stage_fill[r]) + int'(stage_push[r]) - int'(stage_pop[r]) <= STAGES);
        assert (!stage_pop[r] || stage_fill[r] != '0);
      end
      assert (int'(lane_pointer) == int'(position) % LANES);
      // Indexes of the reads that the equivalence reference lists as able to pass their arrays' ends. A run
      // has exactly one end and retires at most two curves, so retire selects one of the three entries of
      // the pop and place tables, and the held counts move up by at most two places.
      assert (int'(retire) < $size(pop_after) && int'(retire) < $size(reserved_after)
              && int'(retire) < $size(first_place) && int'(retire) < $size(second_place))
        else $error("tess_scheduler: %0d curves retired in one run, past the pop and place tables", retire);
      assert (DEPTH - 1 + int'(retire) < $size(count_above) && DEPTH - 1 + int'(retire) < $size(short_above))
        else $error("tess_scheduler: held counts moved up by %0d places, past the counts above", retire);
      for (int x = 0; x < LANES; x++) begin
        if (slot_valid[x]) begin
          assert (int'(lane_index[slot_lane[x]]) == ((int'(position) + x) / LANES) % 512);
        end
      end
    end
  end

endmodule
