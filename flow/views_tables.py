#!/usr/bin/env python3
# usage: views_tables.py pins DEF FUNC_SDC SHIFT_SDC OUT.rst
#        views_tables.py scan CHAINS OUT.rst
# Tables for the integration notes, from the final DEF, the SDC views and the scan chain file.

import re
import sys
from pathlib import Path

EDGES = ("west", "north", "east", "south")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def bits(indices):
    indices = sorted(indices)
    spans = []
    for index in indices:
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed([tuple(span) for span in spans]))


def def_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    x0, y0, x1, y1 = (int(value) for value in re.search(
        r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups())
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        layer, ax, ay, bx, by = re.search(
            r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement).groups()
        px, py, orientation = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement).groups()
        if orientation != "N":
            sys.exit(f"views_tables: pin {head.group(1)} is placed {orientation}")
        left, bottom = int(px) + int(ax), int(py) + int(ay)
        right, top = int(px) + int(bx), int(py) + int(by)
        if left <= x0:
            edge, place = "west", (bottom + top) / 2 - y0
        elif right >= x1:
            edge, place = "east", (bottom + top) / 2 - y0
        elif bottom <= y0:
            edge, place = "south", (left + right) / 2 - x0
        elif top >= y1:
            edge, place = "north", (left + right) / 2 - x0
        else:
            sys.exit(f"views_tables: pin {head.group(1)} is off the die's edge")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement).group(1).lower().replace("put", "")
        pins[head.group(1)] = (edge, layer, place / units, direction)
    return pins


def budgets(path):
    text = Path(path).read_text()
    found = {}
    pattern = r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]$"
    for kind, value, clock, options, port in re.findall(pattern, text, re.M):
        entry = found.setdefault(port, {"kind": kind, "clock": clock})
        sides = [side for side in ("min", "max") if f"-{side}" in options.split()] or ["min", "max"]
        for side in sides:
            entry[side] = float(value)
    for port in re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]$", text, re.M):
        period = re.search(rf"^create_clock -name \S+ -period (\S+) \[get_ports \{{{re.escape(port)}\}}\]$", text, re.M)
        found[port] = {"kind": "clock", "clock": port, "period": float(period.group(1))}
    for value, port in re.findall(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$", text, re.M):
        found[port] = {"kind": "case", "clock": "", "value": value}
    return found


def budget_text(entry):
    if entry is None:
        return "none"
    if entry["kind"] == "clock":
        return f"period {entry['period']:g}"
    if entry["kind"] == "case":
        return f"held at {entry['value']}"
    return f"{entry.get('min', 0):g} to {entry.get('max', 0):g}"


def pins_table(args):
    def_path, func_path, shift_path, out = args
    pins = def_pins(def_path)
    func, shift = budgets(func_path), budgets(shift_path)
    groups = {}
    for name, (edge, layer, place, direction) in pins.items():
        base, _, index = name.partition("[")
        entry = func.get(name) or shift.get(name)
        if entry is None:
            sys.exit(f"views_tables: {name} has no constraint in either mode")
        clock = entry["clock"]
        key = (base, direction, edge, layer, clock, budget_text(func.get(name)), budget_text(shift.get(name)))
        group = groups.setdefault(key, {"indices": [], "places": []})
        if index:
            group["indices"].append(int(index.rstrip("]")))
        group["places"].append(place)
    rows = []
    for (base, direction, edge, layer, clock, in_func, in_shift), group in groups.items():
        label = f"``{base}[{bits(group['indices'])}]``" if group["indices"] else f"``{base}``"
        rows.append((EDGES.index(edge), min(group["places"]), label, direction, edge, layer, len(group["places"]),
                     f"{min(group['places']):.3f}", f"{max(group['places']):.3f}", clock or "", in_func, in_shift))
    rows.sort()
    header = ("ports", "dir", "edge", "layer", "pins", "from (um)", "to (um)", "clock", "func (ps)", "shift (ps)")
    lines = [".. generated by make views (flow/views_tables.py) from the final DEF and the SDC views", ""]
    lines += table(header, [row[2:] for row in rows])
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"pin table: {len(pins)} pins in {len(rows)} rows")


def scan_table(args):
    chains_path, out = args
    rows = []
    for line in Path(chains_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            index, clock, length, inversions = words[1], words[2], int(words[3]), int(words[4])
            rows.append((f"``scan_in[{index}]``", f"``scan_out[{index}]``", clock, f"{length:,}",
                         "inverted" if inversions % 2 else "true"))
    if not rows:
        sys.exit(f"views_tables: no chain in {chains_path}")
    lines = [".. generated by make views (flow/views_tables.py) from the layout's scan_chains.txt", ""]
    lines += table(("input", "output", "clock", "flops", "output is"), rows)
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"scan table: {len(rows)} chains")


if __name__ == "__main__":
    {"pins": pins_table, "scan": scan_table}[sys.argv[1]](sys.argv[2:])
