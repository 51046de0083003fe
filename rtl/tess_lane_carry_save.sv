module tess_lane_carry_save #(
  parameter int WIDTH = 64,
  parameter int ROWS = 19,
  parameter int LEFT = 2
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] left [LEFT]
);

  // levels of 3:2 counters until LEFT rows remain, modulo 2^WIDTH
  always_comb begin
    logic [WIDTH-1:0] work [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    int count;
    int used;
    work = rows;
    next = rows;
    count = ROWS;
    while (count > LEFT) begin
      used = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        next[used] = work[i] ^ work[i+1] ^ work[i+2];
        next[used+1] = ((work[i] & work[i+1]) | (work[i] & work[i+2]) | (work[i+1] & work[i+2])) << 1;
        used += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        next[used] = work[i];
        used += 1;
      end
      work = next;
      count = used;
    end
    for (int i = 0; i < LEFT; i++) begin
      left[i] = work[i];
    end
  end

endmodule
