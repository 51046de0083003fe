name,figure,value
tess,bench_first_vertex_cycles,2252
tess,bench_vertices_per_lane_cycle,1
tess,cell_area_um2,10201.3
tess,core_area_um2,51442.9
tess,die_area_um2,52488
tess,excepted_endpoints,552
tess,exceptions,10
tess,hold_slack_ns,0.010127
tess,max_delays_ns,15.6897
tess,period_ns,0.689655
tess,power_mw,460.631
tess,setup_slack_ns,0.015342
tess,synth_cells,49596
tess,timed_endpoints,50857
tess,wire_length_um,543778
tess_lane,bench_first_vertex_cycles,2252
tess_lane,bench_vertices_per_lane_cycle,1
tess_lane,cell_area_um2,5219.23
tess_lane,core_area_um2,6220.18
tess_lane,die_area_um2,6616.61
tess_lane,excepted_endpoints,4
tess_lane,exceptions,4
tess_lane,hold_slack_ns,0.008439
tess_lane,period_ns,0.689655
tess_lane,power_mw,27.2302
tess_lane,setup_slack_ns,0.012561
tess_lane,synth_cells,29137
tess_lane,timed_endpoints,21616
tess_lane,wire_length_um,128177
