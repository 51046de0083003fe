include = "signoff/tess_lane.limits.toml"
design = "designs/tess_lane.json"

[files]
synth = "build/tess_lane/synth/tess_lane.v"
def = "build/tess_lane/flow/results/asap7/tess_lane/base/6_final.def"
gds = "build/tess_lane/flow/results/asap7/tess_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tess_lane.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tess_lane.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# the top's register files, which its testbench needs around the lane
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# bits of the broadcast records that no field of the coefficient queue entry uses (the format keeps them zero), and
# the upper select bit, since at LANES = 3 a slot's select names one of two records
[[allow]]
what = "unread_input"
names = ["in_records[108]", "in_records[109]", "in_records[110]", "in_records[111]", "in_records[314]",
         "in_records[315]", "in_records[316]", "in_records[317]", "in_records[318]", "in_records[319]",
         "in_records[428]", "in_records[429]", "in_records[430]", "in_records[431]", "in_records[634]",
         "in_records[635]", "in_records[636]", "in_records[637]", "in_records[638]", "in_records[639]", "in_select[1]"]
reason = "entry bits 108 to 111 and 314 to 319 of each record are zero by the entry format, and the select of a valid slot is 0 or 1 at LANES = 3"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in layout; the RTL ties the scan outputs low"

# the lane's share of each port path, the top's model of the lane carrying the rest
[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "rst"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "gate_force"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "out_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.400]

# scan ports in shift, on the chain's clock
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
