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

  localparam int READS = (4 + LANES - 1) / LANES;
  localparam int POINTER_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  // The skid buffer takes every beat that is selected and not yet in the output register, so it holds
  // the three beats in flight and the one being selected.
  localparam int SKID = 4;

  // read position
  // Each lane's read count is kept once for every read u of a cycle, as count + u. A lane never holds more
  // than 512 unread vertices, so written differing from count, ..., count + u means u + 1 are unread.
  logic [POINTER_BITS-1:0]          lane_pointer;
  logic [LANES-1:0][READS-1:0][9:0] read_count;
  logic [2:0]                       committed;

  // selection of up to four written vertices
  logic [LANES-1:0][READS-1:0]    unread;
  logic [3:0][POINTER_BITS-1:0]   vertex_lane;
  logic [3:0]                     take;
  logic [LANES-1:0][2:0]          lane_take;
  logic [2:0]                     take_count;
  logic [POINTER_BITS-1:0]        next_pointer;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int u = 0; u < READS; u++) begin
        unread[l][u] = lane_written[l] != read_count[l][u];
        if (u > 0) begin
          unread[l][u] = unread[l][u] & unread[l][u - 1];
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      vertex_lane[q] = POINTER_BITS'((int'(lane_pointer) + q) % LANES);
      take[q] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (int'(vertex_lane[q]) == l) begin
          take[q] = unread[l][q / LANES];
        end
      end
      if (q == 0) begin
        take[q] = take[q] & (committed < 3'(SKID));
      end else begin
        take[q] = take[q] & take[q - 1];
      end
    end
    lane_take = '0;
    take_count = '0;
    for (int q = 0; q < 4; q++) begin
      for (int l = 0; l < LANES; l++) begin
        if (take[q] && int'(vertex_lane[q]) == l) begin
          lane_take[l] = lane_take[l] + 3'd1;
        end
      end
      take_count = take_count + 3'(take[q]);
    end
    next_pointer = POINTER_BITS'((int'(lane_pointer) + int'(take_count)) % LANES);
  end

  // bank reads
  // Read u of a lane goes to bank (count + u) mod 4, and a bank below count mod 4 is read one row on.
  logic [LANES-1:0][3:0]      bank_take;
  logic [LANES-1:0][3:0][6:0] bank_address;
  logic [LANES-1:0][3:0][1:0] bank_offset;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 4; b++) begin
        bank_offset[l][b] = 2'(b) - read_count[l][0][1:0];
        bank_take[l][b] = {1'b0, bank_offset[l][b]} < lane_take[l];
        bank_address[l][b] = read_count[l][0][8:2] + 7'(b < int'(read_count[l][0][1:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pointer <= '0;
      for (int l = 0; l < LANES; l++) begin
        for (int u = 0; u < READS; u++) begin
          read_count[l][u] <= 10'(u);
        end
      end
      read_enable <= '0;
      credit_return <= '0;
    end else begin
      lane_pointer <= next_pointer;
      for (int l = 0; l < LANES; l++) begin
        for (int u = 0; u < READS; u++) begin
          read_count[l][u] <= read_count[l][u] + 10'(lane_take[l]);
        end
      end
      read_enable <= bank_take;
      credit_return <= lane_take;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= bank_address;
  end

  // beat pipeline of issue (bank read), fetch (bank output) and pack (lane registers)
  logic                              issue_valid;
  logic [3:0]                        issue_mask;
  logic [POINTER_BITS-1:0]           issue_pointer;
  logic [LANES-1:0][READS-1:0][1:0]  issue_bank;
  logic                              fetch_valid;
  logic [3:0]                        fetch_mask;
  logic [POINTER_BITS-1:0]           fetch_pointer;
  logic [LANES-1:0][READS-1:0][1:0]  fetch_bank;
  logic                              pack_valid;
  logic [3:0]                        pack_mask;
  logic [POINTER_BITS-1:0]           pack_pointer;
  logic [LANES-1:0][READS-1:0][63:0] lane_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
      pack_valid <= 1'b0;
    end else begin
      issue_valid <= take[0];
      fetch_valid <= issue_valid;
      pack_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_mask <= take;
    issue_pointer <= lane_pointer;
    for (int l = 0; l < LANES; l++) begin
      for (int u = 0; u < READS; u++) begin
        issue_bank[l][u] <= read_count[l][u][1:0];
      end
    end
    fetch_mask <= issue_mask;
    fetch_pointer <= issue_pointer;
    fetch_bank <= issue_bank;
    pack_mask <= fetch_mask;
    pack_pointer <= fetch_pointer;
    for (int l = 0; l < LANES; l++) begin
      for (int u = 0; u < READS; u++) begin
        lane_data[l][u] <= read_data[l][fetch_bank[l][u]];
      end
    end
  end

  // packing
  // Vertex q of the beat is read q div LANES of lane (pointer + q) mod LANES.
  logic [3:0][63:0] beat;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      beat[q] = '0;
      for (int l = 0; l < LANES; l++) begin
        if ((int'(pack_pointer) + q) % LANES == l) begin
          beat[q] = lane_data[l][q / LANES];
        end
      end
    end
  end

  // skid buffer and east output register
  logic [SKID-1:0][255:0] skid_data;
  logic [SKID-1:0][3:0]   skid_mask;
  logic [1:0]             skid_head;
  logic [1:0]             skid_tail;
  logic [2:0]             skid_count;
  logic                   skid_any;
  logic                   load;
  logic                   push;
  logic                   pop;
  logic                   moved;

  always_comb begin
    skid_any = skid_count != '0;
    load = ~vout_valid | vout_ready;
    pop = load & skid_any;
    push = pack_valid & ~(load & ~skid_any);
    moved = load & (skid_any | pack_valid);
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_tail] <= beat;
      skid_mask[skid_tail] <= pack_mask;
    end
    if (load) begin
      vout_data <= skid_any ? skid_data[skid_head] : beat;
      vout_mask <= skid_any ? skid_mask[skid_head] : pack_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      committed <= '0;
    end else begin
      skid_head <= skid_head + 2'(pop);
      skid_tail <= skid_tail + 2'(push);
      skid_count <= skid_count + 3'(push) - 3'(pop);
      committed <= committed + 3'(take[0]) - 3'(moved);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port | rst) begin
      vout_valid <= 1'b0;
    end else if (load) begin
      vout_valid <= skid_any | pack_valid;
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

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (committed <= 3'(SKID));
      assert (skid_count <= 3'(SKID));
      assert (!vout_valid || vout_mask inside {4'b0001, 4'b0011, 4'b0111, 4'b1111});
    end
  end

endmodule
