name,figure,value
tess,bench_first_vertex_cycles,62
tess,bench_vertices_per_lane_cycle,1
tess,cell_area_um2,16563
tess,core_area_um2,36595.4
tess,die_area_um2,37477.7
tess,excepted_endpoints,552
tess,exceptions,10
tess,hold_slack_ns,0.005177
tess,max_delays_ns,15.6897
tess,period_ns,0.689655
tess,power_mw,314.423
tess,setup_slack_ns,0.007387
tess,synth_cells,97568
tess,timed_endpoints,74049
tess,wire_length_um,573112
