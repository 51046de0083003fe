{
 "top": "tess",
 "files": [
  "rtl/tess_pkg.sv",
  "rtl/tess.sv",
  "rtl/tess_clock_gate.sv",
  "rtl/tess_coefficient_queue.sv",
  "rtl/tess_coefficient_unit.sv",
  "rtl/tess_config.sv",
  "rtl/tess_curve_buffer.sv",
  "rtl/tess_drain.sv",
  "rtl/tess_float_ceil.sv",
  "rtl/tess_intake.sv",
  "rtl/tess_lane.sv",
  "rtl/tess_lane_divider_stage.sv",
  "rtl/tess_reset_sync.sv",
  "rtl/tess_ring_node.sv",
  "rtl/tess_scheduler.sv",
  "rtl/tess_segment_counter.sv",
  "rtl/tess_segment_reciprocal_table.sv",
  "rtl/tess_segment_root.sv",
  "rtl/tess_segment_root_table.sv",
  "rtl/tess_sram_128x64.sv",
  "rtl/tess_sync.sv",
  "rtl/tess_vertex_buffer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.689655,
   "target_ns": 0.689655
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "tess_tb",
  "files": [
   "tb/tess_tb_pkg.sv",
   "tb/tess_tb_ring.sv",
   "tb/tess_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2",
   "+test=counts",
   "+test=latency",
   "+test=extremes",
   "+test=core_reset +seed=1",
   "+test=ring_reset +seed=1",
   "+test=both_reset +seed=1",
   "+test=ring +seed=1",
   "+test=core_reset +seed=2",
   "+test=ring_reset +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/tess_model.py",
 "macros": [
  "fakeregfile_128x64",
  "tess_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/tess.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
