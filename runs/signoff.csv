name,figure,value
tess,bench_first_vertex_cycles,55
tess,bench_vertices_per_lane_cycle,1
tess,cell_area_um2,10305.6
tess,core_area_um2,57867.4
tess,die_area_um2,58975.5
tess,excepted_endpoints,552
tess,exceptions,10
tess,hold_slack_ns,0.010196
tess,max_delays_ns,15.6897
tess,period_ns,0.689655
tess,power_mw,463.487
tess,setup_slack_ns,0.015434
tess,synth_cells,48997
tess,timed_endpoints,50845
tess,wire_length_um,609724
tess_lane,bench_first_vertex_cycles,55
tess_lane,bench_vertices_per_lane_cycle,1
tess_lane,cell_area_um2,5288.49
tess_lane,core_area_um2,7189.69
tess_lane,die_area_um2,7614.26
tess_lane,excepted_endpoints,4
tess_lane,exceptions,4
tess_lane,hold_slack_ns,0.008402
tess_lane,period_ns,0.689655
tess_lane,power_mw,27.8263
tess_lane,setup_slack_ns,0.011367
tess_lane,synth_cells,29137
tess_lane,timed_endpoints,21616
tess_lane,wire_length_um,134571
