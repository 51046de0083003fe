include = "signoff/tess.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tess.v"
def = "build/flow/results/asap7/tess/base/6_final.def"
gds = "build/flow/results/asap7/tess/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tess.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tess.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# the hardened lane: its abstract as the top's layout reads it (make builds it from the lane's LEF and GDS), and the
# lane level's GDS and models of mode func, which make lane-drop-views links until the lane's own build writes them
[[macro]]
name = "tess_lane"
lef = "build/tess_lane/top/tess_lane.lef"
gds = "build/tess_lane/views/tess_lane.gds"
lib = { slow = "build/tess_lane/views/tess_lane_func_SS.lib", typical = "build/tess_lane/views/tess_lane_func_TT.lib", fast = "build/tess_lane/views/tess_lane_func_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in layout; the RTL ties the scan outputs low"

# budgets that the locked limits leave to the implementation, from the interface document
[[timing.port]]
name = "cin_ready"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "vout_ready"
modes = ["func"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 2.0]

# in shift the functional budgets stand, on the 10 ns clocks
[[timing.port]]
name = "cin_ready"
modes = ["shift"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "cin_*"
modes = ["shift"]
input_ns = [0.0, 0.310]

[[timing.port]]
name = "vout_ready"
modes = ["shift"]
input_ns = [0.0, 0.345]

[[timing.port]]
name = "vout_*"
modes = ["shift"]
output_ns = [0.0, 0.345]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# in func the scan inputs reach the lane blocks' scan ports, which hold them off every flop while scan_en is low;
# the budget is the shift mode's
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

# scan ports in shift, on the chain's clock, from the interface document
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock-domain crossings, as the interface document's configuration, snapshot and reset sections describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_ack", "u_config.snapshot_ack", "u_ring_node.config_request", "u_ring_node.snapshot_request"]
reason = "four-phase request and acknowledge of the configuration and snapshot transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_data"]
to = ["u_config.clamp", "u_config.enable", "u_config.tolerance"]
reason = "the configuration set is held on the ring side while the request is high, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot_data"]
to = ["u_ring_node.curves", "u_ring_node.stalls", "u_ring_node.vertices"]
reason = "the counter copies are held on the core side while the acknowledge is high, and the ring side loads them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.sync_second"]
reason = "the synchronized core reset reaches the ring side through its own two-flop synchronizer, which sets STATUS bit 2"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "asynchronous core reset, synchronized on both edges by two flip-flops on core_clk; the ring side sees only the synchronized reset"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
reason = "scan data into the lane blocks' chains, which no flop captures in func: scan_en holds every scan flop on its functional input"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n"]
reason = "scan_mode bypasses the reset synchronizer, and the tester drives core_rst_n in step with the test clock"

# the abstract, the timing models and the integration tables, as make views writes them and make views-update copies them
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.rst"
built = "build/views/*.rst"
