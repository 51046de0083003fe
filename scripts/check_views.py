#!/usr/bin/env python3
# usage: check_views.py pins --lef LEF --def DEF --netlist V
#        check_views.py wrapper --netlist V --sdc SDC --clocks ARRIVALS --verilog OUT.v --wrapper-sdc OUT.sdc
#        check_views.py slacks --block SLACKS --model SLACKS --sdc SDC --netlist V --tolerance PS
#        check_views.py netlist LOG
#        check_views.py macro-pins --netlist V --model LIB --cell NAME
#        check_views.py gds --gds GDS --netlist V --lane-gds GDS --lane-netlist V --kit-gds GDS... [--allow-empty REGEX]
# Exit 1 on a fault in a view, 2 where an input is missing or cannot be read.
import argparse
import collections
import math
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    return path.read_text()


# pins

def lef_macro(path):
    text = read(path)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not units or not size:
        raise Unreadable(f"{path}: no units or no size")
    scale = int(units.group(1))

    def dbu(value):
        return round(float(value) * scale)

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise Unreadable(f"{path}: pin {name}: unparsed line '{line.strip()}'")
                shapes.add((layer, *(dbu(value) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, shapes)
    obstructions = set()
    block = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.add((layer, *(dbu(value) for value in words[1:5])))
    return (dbu(size.group(1)), dbu(size.group(2))), pins, obstructions


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def def_pins(path):
    text = read(path)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise Unreadable(f"{path}: no DIEAREA or no PINS section")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            raise Unreadable(f"{path}: unparsed pin '{statement.strip()[:60]}'")
        name = head.group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        shapes = set()
        for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layers or not place:
                raise Unreadable(f"{path}: pin {name} has no layer or no placement")
            px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"{path}: pin {name}: orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, *corner in layers:
                ax, ay = turn(int(corner[0]), int(corner[1]))
                bx, by = turn(int(corner[2]), int(corner[3]))
                shapes.add((layer, min(ax, bx) + px - x0, min(ay, by) + py - y0, max(ax, bx) + px - x0, max(ay, by) + py - y0))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, shapes)
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(pins)} pins read of {section.group(1)}")
    return (x1 - x0, y1 - y0), pins


def netlist_ports(path, module):
    text = read(path)
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not start:
        raise Unreadable(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    ports = {}
    declarations = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([\w$]+)\s*;"
    for kind, high, low, name in re.findall(declarations, text[start.end():end], re.M):
        if high == "":
            ports[name] = kind.upper()
        else:
            high, low = int(high), int(low)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = kind.upper()
    if not ports:
        raise Unreadable(f"{path}: module {module} has no ports")
    return ports


def overlaps(a, b):
    return a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def check_pins(args):
    faults = []
    size, lef, obstructions = lef_macro(args.lef)
    die, placed = def_pins(args.def_file)
    ports = netlist_ports(args.netlist, args.module)
    if size != die:
        faults.append(f"size {size} differs from the die {die}")
    for name in sorted(set(lef) | set(placed)):
        if name not in lef:
            faults.append(f"{name}: in the DEF, not in the LEF")
        elif name not in placed:
            faults.append(f"{name}: in the LEF, not in the DEF")
        elif lef[name] != placed[name]:
            faults.append(f"{name}: LEF {sorted(lef[name][2])} {lef[name][:2]}, DEF {sorted(placed[name][2])} {placed[name][:2]}")
    signals = {name: pin for name, pin in lef.items() if pin[1] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) | set(ports)):
        if name not in signals:
            faults.append(f"{name}: a port of the netlist, no signal pin of the LEF")
        elif name not in ports:
            faults.append(f"{name}: a signal pin of the LEF, no port of the netlist")
        elif signals[name][0] != ports[name]:
            faults.append(f"{name}: {signals[name][0]} in the LEF, {ports[name]} in the netlist")
    supplies = [name for name, pin in lef.items() if pin[1] in ("POWER", "GROUND")]
    if not supplies:
        faults.append("no supply pin")
    for name, (_, _, shapes) in signals.items():
        for shape in shapes:
            for obstruction in obstructions:
                if obstruction[0] == shape[0] and overlaps(obstruction, shape):
                    faults.append(f"{name}: obstruction {obstruction} covers the pin on {shape[0]}")
    for fault in faults[:30]:
        print(f"fault: {fault}")
    layers = sorted({shape[0] for pin in lef.values() for shape in pin[2]})
    print(f"pins: {len(lef)} in the LEF ({len(supplies)} supplies), {len(placed)} in the DEF, "
          f"{len(ports)} ports in the netlist; pin layers {', '.join(layers)}; {len(obstructions)} obstructions")
    print(f"pins check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


# timing model against the block

def read_clocks(path):
    early, late = {}, {}
    for line in read(path).splitlines():
        words = line.split()
        if words[:1] == ["clock"]:
            early[words[1]], late[words[1]] = float(words[2]), float(words[3])
    if not early:
        raise Unreadable(f"{path}: no clock arrivals")
    return early, late


# the one-instance wrapper and its constraints: the block's own, with each port budget moved from the reference
# register to the clock pin by that register's early or late arrival, and nothing that names the block's insides
def check_wrapper(args):
    ports = netlist_ports(args.netlist, args.module)
    buses = {}
    for name, kind in ports.items():
        base, _, bit = name.partition("[")
        entry = buses.setdefault(base, [kind, None, None])
        if bit:
            index = int(bit.rstrip("]"))
            entry[1] = index if entry[1] is None else max(entry[1], index)
            entry[2] = index if entry[2] is None else min(entry[2], index)
    lines = [f"module {args.module}_wrapper ({', '.join(buses)});"]
    for base, (kind, high, low) in buses.items():
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"    {kind.lower()}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines.append(f"    {args.module} block ({connections});")
    lines.append("endmodule")
    Path(args.verilog).write_text("\n".join(lines) + "\n")

    early, late = read_clocks(args.clocks)
    delay = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*?) -reference_pin \[get_pins \{[^}]+\}\](.*)")
    moved = 0
    out = []
    for line in read(args.sdc).splitlines():
        if line.startswith("current_design"):
            continue
        # the register file's own derates name a cell that the wrapper does not hold
        if line.startswith("set_timing_derate") and "get_lib_cells" in line:
            continue
        match = delay.match(line)
        if match:
            kind, value, clock, middle, rest = match.groups()
            if clock not in early:
                raise Unreadable(f"{args.clocks}: no arrival of {clock}")
            sides = [side for side in ("-min", "-max") if side in middle.split()]
            for side in sides or ["-min", "-max"]:
                latest = side == "-max"
                if kind == "input":
                    moved_value = float(value) + (late[clock] if latest else early[clock])
                else:
                    moved_value = float(value) - (early[clock] if latest else late[clock])
                options = middle if sides else f" {side}{middle}"
                out.append(f"set_{kind}_delay {moved_value:.4f} -clock [get_clocks {{{clock}}}]{options}{rest}")
            moved += 1
            continue
        elif "-reference_pin" in line or "get_pins" in line or "get_cells" in line:
            raise Unreadable(f"{args.sdc}: unparsed line '{line[:80]}'")
        out.append(line)
    if not moved:
        raise Unreadable(f"{args.sdc}: no port budget with a reference register")
    Path(args.wrapper_sdc).write_text("\n".join(out) + "\n")
    print(f"wrapper: {len(ports)} ports, {moved} port budgets moved to the clock pins")
    return 0


def port_slacks(path):
    slacks = {}
    for line in read(path).splitlines():
        words = line.split()
        if words[:1] != ["port"] or len(words) != 5:
            raise Unreadable(f"{path}: unparsed line '{line}'")
        slacks[words[1]] = tuple(math.inf if value == "INF" else float(value) for value in words[3:5])
    return slacks


def check_slacks(args):
    block = port_slacks(args.block)
    model = port_slacks(args.model)
    sdc = read(args.sdc)
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", sdc, re.M))
    latency_free = set(re.findall(r"set_max_delay -ignore_clock_latency\\?\s*-from \[get_ports \{(\S+)\}\]", sdc))
    ports = netlist_ports(args.netlist, args.module)
    faults = []
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    least = {}
    skipped = []
    for name in sorted(ports):
        if name in clocks:
            continue
        if name not in block or name not in model:
            faults.append(f"{name}: no slack in the {'block' if name not in block else 'model'}")
            continue
        for index, check in enumerate(("setup", "hold")):
            if check == "setup" and name in latency_free:
                skipped.append(f"{name} {check}")
                continue
            ours, theirs = block[name][index], model[name][index]
            if math.isinf(ours) or math.isinf(theirs):
                if ours != theirs:
                    faults.append(f"{name} {check}: block {ours}, model {theirs}")
                continue
            least[check] = min(least.get(check, (math.inf, None)), (ours, name))
            least[check + " model"] = min(least.get(check + " model", (math.inf, None)), (theirs, name))
            difference = theirs - ours
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, name)
            if abs(difference) > args.tolerance:
                faults.append(f"{name} {check}: block {ours:.2f} ps, model {theirs:.2f} ps")
    for fault in faults[:30]:
        print(f"fault: {fault}")
    for check in ("setup", "hold"):
        difference, name = worst[check]
        if check in least:
            model = least[check + " model"]
            print(f"{check}: least port slack {least[check][0]:.2f} ps in the block at {least[check][1]}, "
                  f"{model[0]:.2f} ps in the model at {model[1]}; largest difference {difference:+.2f} ps at {name}")
    if skipped:
        print(f"not compared: {', '.join(skipped)} (a max delay that ignores clock latency, which a model arc cannot hold)")
    print(f"model check: {'FAIL' if faults else 'PASS'}, {len(faults)} ports beyond {args.tolerance} ps")
    return 1 if faults else 0


# constraints and parasitics on the netlist

def check_netlist(args):
    text = read(args.log)
    faults = []
    if "views check step netlist finished" not in text:
        raise Unreadable(f"{args.log}: the session did not finish")
    missing = re.search(r"^unannotated nets with loads: (\d+)$", text, re.M)
    unloaded = re.search(r"^unannotated drivers without loads: (\d+)$", text, re.M)
    block = re.search(r"^constraints begin$(.*?)^constraints end$", text, re.M | re.S)
    if not missing or not unloaded or not block:
        raise Unreadable(f"{args.log}: no annotation count or no constraints")
    if int(missing.group(1)):
        faults.append(f"{missing.group(1)} nets with loads have no parasitics")
        faults += re.findall(r"^unannotated net: .*$", text, re.M)
    for line in block.group(1).splitlines():
        if re.search(r"\[(WARNING|ERROR)\b|^constraints error|^Error", line):
            faults.append(f"constraints: {line.strip()}")
    for fault in faults[:30]:
        print(f"fault: {fault}")
    print(f"parasitics: {missing.group(1)} loaded nets unannotated, {unloaded.group(1)} drivers without loads")
    print(f"netlist check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


# the pins that the netlist connects on each instance of a macro, by bus, against the macro's timing model

def connection_widths(expression):
    expression = expression.strip()
    if not expression:
        return 0
    items = [item.strip() for item in expression[1:-1].split(",")] if expression.startswith("{") else [expression]
    width = 0
    for item in items:
        sliced = re.search(r"\[(\d+):(\d+)\]$", item)
        constant = re.match(r"(\d+)'[bhd]", item)
        width += abs(int(sliced.group(1)) - int(sliced.group(2))) + 1 if sliced else int(constant.group(1)) if constant else 1
    return width


def check_macro_pins(args):
    text = read(args.netlist)
    model = read(args.model)
    cell = re.search(r'^\s*cell\s*\(\s*"?' + re.escape(args.cell) + r'"?\s*\)', model, re.M)
    if not cell:
        raise Unreadable(f"{args.model}: no cell {args.cell}")
    widths = {}
    for name in re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', model[cell.end():], re.M):
        base = name.split("[")[0]
        widths[base] = widths.get(base, 0) + 1
    instance = re.compile(r"^\s*" + re.escape(args.cell) + r"\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    faults = []
    count = 0
    for found in instance.finditer(text):
        count += 1
        name = found.group(1).lstrip("\\")
        for port, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", found.group(2)):
            width = connection_widths(expression)
            if port not in widths:
                faults.append(f"{name}: pin {port} is not in the model")
            elif width and width != widths[port]:
                faults.append(f"{name}: pin {port} has {width} bits in the netlist and {widths[port]} in the model")
    if count == 0:
        raise Unreadable(f"{args.netlist}: no instance of {args.cell}")
    for fault in faults[:30]:
        print(f"fault: {fault}")
    print(f"macro pins: {count} instances of {args.cell}, {len(widths)} pins and buses in {args.model}")
    print(f"macro pins check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


# the merged layout: every cell of both netlists present with its layout, and each lane cell the lane's own GDS

def cell_types(path):
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    types = {}
    for kind in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", read(path), re.M):
        if kind not in keywords:
            types[kind] = types.get(kind, 0) + 1
    if not types:
        raise Unreadable(f"{path}: no instances")
    return types


def cell_content(layout, cell):
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes.update((info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each())
    instances = sorted((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb,
                        str(instance.a), str(instance.b)) for instance in cell.each_inst())
    return shapes, instances


def subtree(layout, cell):
    return [cell] + [layout.cell(index) for index in cell.called_cells()]


def content_counts(layout, cell):
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts.update((info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each())
    counts.update((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb,
                   str(instance.a), str(instance.b)) for instance in cell.each_inst())
    return counts


# a cell written twice: a second cell of one name renamed by the merge, or one cell holding a shape or an
# instance more often than its source does. The kit's own cells hold a few labels twice, so each is held to
# the kit's GDS, and every other cell to one of each
def doubled_cells(top, kit, lane_names):
    faults = []
    names = {cell.name for cell in top.each_cell()}
    for cell in top.each_cell():
        renamed = re.fullmatch(r"(.+)\$\d+", cell.name)
        if renamed and (renamed.group(1) in names or renamed.group(1) in kit or renamed.group(1) in lane_names):
            faults.append(f"cell {cell.name} is doubled: a second cell {renamed.group(1)}, renamed in the merge")
    for cell in top.each_cell():
        if cell.is_ghost_cell():
            continue
        source = kit.get(cell.name, collections.Counter())
        surplus = 0
        for key, count in content_counts(top, cell).items():
            surplus += max(0, count - max(1, source[key]))
        if surplus:
            faults.append(f"cell {cell.name} is doubled: {surplus} shapes or instances beyond "
                          f"{'its layout in the kit' if cell.name in kit else 'one of each'}")
    return faults


def check_gds(args):
    import klayout.db as db

    def load(path):
        if not Path(path).is_file():
            raise Unreadable(f"{path} does not exist")
        layout = db.Layout()
        layout.read(path)
        return layout

    top = load(args.gds)
    lane = load(args.lane_gds)
    kit = {}
    for path in args.kit_gds:
        library = load(path)
        kit.update((cell.name, content_counts(library, cell)) for cell in library.each_cell())
    types = cell_types(args.netlist)
    lane_types = cell_types(args.lane_netlist)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = []
    notes = []

    tops = [cell.name for cell in top.top_cells()]
    if tops != [args.module]:
        faults.append(f"top cells {tops}, not {args.module} alone")
    if top.dbu != lane.dbu:
        faults.append(f"database unit {top.dbu} um, the lane's {lane.dbu} um")

    # cells without layout: only those that the kit gives none, and each by name
    empty = []
    for cell in top.each_cell():
        if cell.is_ghost_cell() or cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                faults.append(f"cell {cell.name} has no layout")
    for kind in sorted(types):
        if top.cell(kind) is None:
            faults.append(f"cell {kind} of the netlist ({types[kind]} instances) is not in the GDS")

    # the lane cell, its places and its content
    lane_cell = top.cell(args.lane)
    lane_top = lane.cell(args.lane)
    if lane_top is None or [cell.name for cell in lane.top_cells()] != [args.lane]:
        raise Unreadable(f"{args.lane_gds}: top cell is not {args.lane}")
    for kind in sorted(lane_types):
        if lane.cell(kind) is None:
            faults.append(f"cell {kind} of the lane's netlist ({lane_types[kind]} instances) is not in the lane's GDS")
    places = []
    if lane_cell is None:
        faults.append(f"no cell {args.lane}")
    else:
        parent = top.cell(args.module)
        for instance in parent.each_inst() if parent else []:
            if instance.cell_index != lane_cell.cell_index():
                continue
            if instance.is_regular_array():
                faults.append(f"{args.lane} placed as an array")
            place = instance.dcplx_trans
            places.append((place.disp.y, f"{place.disp.x:.2f} {place.disp.y:.2f} {'M' if place.is_mirror() else 'R'}{place.angle:.0f}"))
        places = [text for _, text in sorted(places)]
        if len(places) != types.get(args.lane, 0):
            faults.append(f"{len(places)} placements of {args.lane} in the GDS, {types.get(args.lane, 0)} instances in the netlist")
        ours = {cell.name: cell for cell in subtree(top, lane_cell)}
        theirs = {cell.name: cell for cell in subtree(lane, lane_top)}
        for name in sorted(set(ours) ^ set(theirs)):
            faults.append(f"cell {name} under {args.lane}: only in {'the merged GDS' if name in ours else 'the lane GDS'}")
        shapes = 0
        for name in sorted(set(ours) & set(theirs)):
            merged, own = cell_content(top, ours[name]), cell_content(lane, theirs[name])
            shapes += len(own[0])
            if merged[0] != own[0]:
                faults.append(f"cell {name} under {args.lane}: {len(merged[0] - own[0])} shapes only in the merged GDS, "
                              f"{len(own[0] - merged[0])} only in the lane GDS")
            if merged[1] != own[1]:
                faults.append(f"cell {name} under {args.lane}: its instances differ from the lane GDS's")
        if shapes == 0:
            faults.append(f"{args.lane} holds no shapes in either GDS")
        notes.append(f"{args.lane}: {len(ours)} cells and {shapes} distinct shapes, equal to {args.lane_gds}")

    doubled = doubled_cells(top, kit, {cell.name for cell in lane.each_cell()})
    faults.extend(doubled)
    held = sum(1 for cell in top.each_cell() if cell.name in kit)
    notes.append(f"doubled cells: {len(doubled)}; {held} cells held to the kit's GDS, the other {top.cells() - held} to one "
                 "of each shape and instance")

    for fault in faults[:30]:
        print(f"fault: {fault}")
    for note in notes:
        print(f"note: {note}")
    print(f"gds: {top.cells()} cells, {len(types)} cell types in the netlist; {len(places)} placements of {args.lane} "
          f"(x y in um, orientation): {', '.join(places) or 'none'}")
    print(f"empty cells allowed by name: {', '.join(sorted(empty)) or 'none'}")
    print(f"gds check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--module", default="tess")
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", default="tess")
    wrapper.add_argument("--sdc", required=True)
    wrapper.add_argument("--clocks", required=True)
    wrapper.add_argument("--verilog", required=True)
    wrapper.add_argument("--wrapper-sdc", required=True)
    slacks = commands.add_parser("slacks")
    slacks.add_argument("--block", required=True)
    slacks.add_argument("--model", required=True)
    slacks.add_argument("--sdc", required=True)
    slacks.add_argument("--netlist", required=True)
    slacks.add_argument("--module", default="tess")
    slacks.add_argument("--tolerance", type=float, required=True)
    macro = commands.add_parser("macro-pins")
    macro.add_argument("--netlist", required=True)
    macro.add_argument("--model", required=True)
    macro.add_argument("--cell", required=True)
    layout = commands.add_parser("gds")
    layout.add_argument("--gds", required=True)
    layout.add_argument("--netlist", required=True)
    layout.add_argument("--module", default="tess")
    layout.add_argument("--lane", default="tess_lane")
    layout.add_argument("--lane-gds", required=True)
    layout.add_argument("--lane-netlist", required=True)
    layout.add_argument("--kit-gds", nargs="+", required=True)
    layout.add_argument("--allow-empty", default="")
    netlist = commands.add_parser("netlist")
    netlist.add_argument("log")
    args = parser.parse_args()
    run = {"pins": check_pins, "wrapper": check_wrapper, "slacks": check_slacks, "netlist": check_netlist,
           "macro-pins": check_macro_pins, "gds": check_gds}
    try:
        return run[args.command](args)
    except (Unreadable, OSError, ValueError) as error:
        print(f"error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
