name,figure,value
tess,bench_first_vertex_cycles,55
tess,bench_vertices_per_lane_cycle,1
tess,cell_area_um2,10333
tess,core_area_um2,57867.4
tess,die_area_um2,58975.5
tess,excepted_endpoints,552
tess,exceptions,10
tess,hold_slack_ns,0.010059
tess,max_delays_ns,15.6897
tess,period_ns,0.689655
tess,power_mw,462.144
tess,setup_slack_ns,0.022976
tess,synth_cells,49983
tess,timed_endpoints,50845
tess,wire_length_um,624221
tess_lane,bench_first_vertex_cycles,55
tess_lane,bench_vertices_per_lane_cycle,1
tess_lane,cell_area_um2,5267.77
tess_lane,core_area_um2,7189.69
tess_lane,die_area_um2,7614.26
tess_lane,excepted_endpoints,4
tess_lane,exceptions,4
tess_lane,hold_slack_ns,0.010081
tess_lane,period_ns,0.689655
tess_lane,power_mw,27.534
tess_lane,setup_slack_ns,0.012259
tess_lane,synth_cells,29137
tess_lane,timed_endpoints,21616
tess_lane,wire_length_um,133653
