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
