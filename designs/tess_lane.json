{
 "top": "tess_lane",
 "files": [
  "rtl/tess_pkg.sv",
  "rtl/tess_lane.sv",
  "rtl/tess_lane_divider_stage.sv",
  "rtl/tess_clock_gate.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.689655,
   "target_ns": 0.689655
  }
 ],
 "reset": {
  "port": "rst",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "tess_tb",
  "files": [
   "rtl/tess.sv",
   "rtl/tess_coefficient_queue.sv",
   "rtl/tess_coefficient_unit.sv",
   "rtl/tess_config.sv",
   "rtl/tess_curve_buffer.sv",
   "rtl/tess_drain.sv",
   "rtl/tess_float_ceil.sv",
   "rtl/tess_intake.sv",
   "rtl/tess_reset_sync.sv",
   "rtl/tess_ring_node.sv",
   "rtl/tess_scheduler.sv",
   "rtl/tess_segment_counter.sv",
   "rtl/tess_segment_reciprocal_table.sv",
   "rtl/tess_segment_root.sv",
   "rtl/tess_segment_root_table.sv",
   "rtl/tess_sram_128x64.sv",
   "rtl/tess_sync.sv",
   "rtl/tess_vertex_buffer.sv",
   "tb/tess_tb_pkg.sv",
   "tb/tess_tb_ring.sv",
   "tb/tess_tb.sv"
  ],
  "instance": "dut.g_lane[0].u_lane",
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
 "spec": "doc/plan.rst",
 "model": "model/tess_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/lane/config.mk",
  "sdc": [
   "constraints/tess_lane.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
