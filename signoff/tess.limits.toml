kind = "block"
kit = "asap7"

# twice the top level's own planned 26,500 cells; the lanes are a level of their own
cells = 53000

# the top's share of the block's 2% static drop, where the register files load it; each lane has the other 0.6%
[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.689655
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# curve input, west
[[timing.port]]
name = "cin_*"
modes = ["func"]
input_ns = [0.0, 0.310]

# vertex output, east
[[timing.port]]
name = "vout_*"
modes = ["func"]
output_ns = [0.0, 0.345]

# register ring, north
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# throughput and latency
[[goal]]
figure = "bench_vertices_per_lane_cycle"
min = 0.999

[[goal]]
figure = "bench_max_first_vertex_cycles"
max = 64

# the whole block, all levels: twice the planned 82,000 cells
[[goal]]
figure = "all_levels_cells"
max = 164000

# outline of release 4: 2:1 at 62% of the cells, taps and register files of both levels at the floorplan (31,923 um2 on
# release 3.0's netlists), from 62.5% to 61.5%, about 324 x 162 um
[[goal]]
figure = "die_area_um2"
min = 52118
max = 52957
