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

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
