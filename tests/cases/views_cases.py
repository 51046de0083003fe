#!/usr/bin/env python3
# usage: views_cases.py VIEWS OUT LANE_MODEL LANE_GDS
# Writes bad copies of the built views and of the lane's model and GDS into OUT, one fault in each, for
# make views-check-cases. Run it in a Python that has KLayout's module.

import re
import sys
from pathlib import Path

import klayout.db as db

views, out, lane_model, lane_gds = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
out.mkdir(parents=True, exist_ok=True)
for name in ("missing.lef", "missing.lib", "missing.gds", "missing.json"):
    (out / name).unlink(missing_ok=True)


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"views_cases: {what} not found")
    return changed


# abstract with cin_data[0] one M4 track off its place in the DEF
lef = (views / "tess.lef").read_text()


def moved(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}RECT {x0:g} {y0 + 0.048:.3f} {x1:g} {y1 + 0.048:.3f} ;"


(out / "tess_moved_pin.lef").write_text(
    replace_once(lef, r"(PIN cin_data\[0\]\n.*?LAYER M4 ;\n\s*)RECT ([-\d. ]+?) ;", moved, "pin cin_data[0]"))

# abstract whose M4 obstruction covers the whole die, pins included
width, height = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M).groups()
covered = []
layer = None
in_obstruction = False
for line in lef.splitlines(keepends=True):
    words = line.split()
    in_obstruction = in_obstruction or words == ["OBS"]
    if in_obstruction and words[:1] == ["LAYER"]:
        layer = words[1]
        covered.append(line)
        if layer == "M4":
            covered.append(f"            RECT 0 0 {width} {height} ;\n")
        continue
    if in_obstruction and layer == "M4" and words[:1] == ["RECT"]:
        continue
    covered.append(line)
if layer is None:
    sys.exit("views_cases: no obstruction in the LEF")
(out / "tess_covered_pin.lef").write_text("".join(covered))

# constraints of mode func with one port name that the netlist lacks
sdc = (views / "tess_func.sdc").read_text()
(out / "tess_func_renamed.sdc").write_text(
    replace_once(sdc, r"(set_input_delay [^\n]*\[get_ports \{)cin_valid(\}\])", r"\1cin_valid_in\2", "cin_valid's delay"))

# parasitics without the first net, which has a driver and loads
def drop_first_net(source_path, target_path):
    dropped = None
    with open(source_path) as source, open(target_path, "w") as target:
        skipping = False
        for line in source:
            if dropped is None and line.startswith("*D_NET "):
                dropped = line.split()[1]
                skipping = True
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped is None:
        sys.exit(f"views_cases: no net in {source_path}")
    return dropped


dropped = drop_first_net(views / "tess_SS.spef", out / "tess_SS_dropped.spef")
lane_dropped = drop_first_net(views / "tess_lane_SS.spef", out / "tess_lane_SS_dropped.spef")

# the lane's netlist with its port gate_force renamed
netlist = (views / "tess_lane.v").read_text()
(out / "tess_lane_renamed.v").write_text(
    replace_once(netlist, r"^(\s*input\s+)gate_force(\s*;)", r"\1gate_force_in\2", "the lane's input gate_force"))

# the top's GDS with the lane cell emptied, as a merge that left only the reference
layout = db.Layout()
layout.read(str(views / "tess.gds"))
lane_cell = layout.cell("tess_lane")
if lane_cell is None or lane_cell.is_empty():
    sys.exit("views_cases: no lane cell with layout in the GDS")
lane_cell.clear()
layout.write(str(out / "tess_lane_reference.gds"))

# the top's GDS with each cell under the lane cell holding its shapes twice, as a merge that joins two cells of one
# name leaves them
layout = db.Layout()
layout.read(str(views / "tess.gds"))
lane_cell = layout.cell("tess_lane")
doubled_cells = 0
for index in lane_cell.called_cells():
    for layer in layout.layer_indexes():
        shapes = layout.cell(index).shapes(layer)
        for shape in list(shapes.each()):
            shapes.insert(shape)
    doubled_cells += 1
if not doubled_cells:
    sys.exit("views_cases: no cell under the lane cell")
layout.write(str(out / "tess_doubled.gds"))

# the top's GDS with a cell that both levels place written a second time under a new name, which the top's own
# instances take, as a merge that renames the second cell of one name leaves it
layout = db.Layout()
layout.read(str(views / "tess.gds"))
top, lane_cell = layout.cell("tess"), layout.cell("tess_lane")
under_lane = {layout.cell(index).name for index in lane_cell.called_cells()}
shared = sorted(layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).name in under_lane and not layout.cell(index).is_empty())
if not shared:
    sys.exit("views_cases: no cell that both levels place")
original = layout.cell(shared[0])
renamed = f"{original.name}$1"
copy = layout.create_cell(renamed)
copy.copy_shapes(original)
moved = [instance for instance in top.each_inst() if instance.cell_index == original.cell_index()]
for instance in moved:
    instance.cell_index = copy.cell_index()
layout.write(str(out / "tess_renamed.gds"))

# the lane's GDS with one shape of its own cell removed
layout = db.Layout()
layout.read(str(lane_gds))
lane_cell = layout.cell("tess_lane")
removed = None
for index in layout.layer_indexes():
    shapes = lane_cell.shapes(index)
    if shapes.size():
        removed = next(iter(shapes.each()))
        what = f"{layout.get_info(index)} {removed}"
        shapes.erase(removed)
        break
if removed is None:
    sys.exit("views_cases: no shape in the lane cell")
layout.write(str(out / "tess_lane_short.gds"))

# model of mode func at SS whose setup checks at cin_valid are 20 ps late
lines = (views / "tess_func_SS.lib").read_text().splitlines(keepends=True)
inside = later = False
shifted = 0
for index, line in enumerate(lines):
    if re.match(r'\s*pin\("cin_valid"\)', line):
        inside = True
    elif inside and re.match(r'\s*pin\(', line):
        break
    if inside and "timing_type" in line:
        later = "setup_rising" in line
    table = re.match(r'(\s*(?:values\()?)"([-\d.,e+ ]+)"(.*)$', line, re.S)
    if inside and later and table:
        numbers = ",".join(f"{float(value) + 20:g}" for value in table.group(2).split(","))
        lines[index] = f'{table.group(1)}"{numbers}"{table.group(3)}'
        shifted += 1
if not shifted:
    sys.exit("views_cases: no setup check at cin_valid")
(out / "tess_func_SS_late.lib").write_text("".join(lines))

# the lane's model without its pin gate_force
model = lane_model.read_text()
start = re.search(r'^\s*pin\s*\(\s*"?gate_force"?\s*\)\s*\{', model, re.M)
if start is None:
    sys.exit("views_cases: no pin gate_force in the lane's model")
depth = 0
for end in range(start.end() - 1, len(model)):
    depth += {"{": 1, "}": -1}.get(model[end], 0)
    if depth == 0:
        break
else:
    sys.exit("views_cases: the lane's pin gate_force has no end")
(out / "tess_lane_func_SS_short.lib").write_text(model[:start.start()] + model[end + 1:])
print(f"bad copies in {out}: pin moved, pin covered, port renamed, net {dropped} dropped, {shifted} rows of setup 20 ps late, "
      f"lane pin gate_force dropped; lane netlist with gate_force renamed, lane net {lane_dropped} dropped, "
      f"lane cell emptied in the GDS, {doubled_cells} cells under the lane cell doubled, {len(moved)} of the top's "
      f"{shared[0]} moved to {renamed}, lane GDS without {what}")
