#!/usr/bin/env python3
# usage: flavour_stages.py STAGE=LIST ...
# Threshold-voltage flavours after each stage of the layout, and what each stage added, resized or removed.
# A list holds an instance and its cell a line, as scripts/flavour_stages.tcl writes it.
import collections
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = [
    ("hold", "hold buffers"),
    ("rebuffer", "setup buffers"),
    ("split", "setup buffers"),
    ("remap", "rebuilt logic"),
    ("clone", "gate copies"),
    ("clkbuf", "clock buffers"),
    ("clkload", "clock buffers"),
    ("scan", "scan multiplexers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("load", "design repair buffers"),
    ("wire", "design repair buffers"),
    ("max_", "design repair buffers"),
]


def fail(message):
    print(f"flavour table: {message}")
    sys.exit(2)


def read_list(path):
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}:{number}: unparsed line")
        name, cell = fields
        if PHYSICAL.match(cell):
            continue
        match = FLAVOUR.search(cell)
        if match:
            cells[name] = (cell, NAMES[match.group(1)])
    if not cells:
        fail(f"{path}: no standard cells")
    return cells


def kind(name, cell):
    if cell.startswith("TIE"):
        return "tie cells"
    for prefix, label in KINDS:
        if name.startswith(prefix):
            return label
    return "other new cells"


def shares(cells):
    counts = collections.Counter(flavour for cell, flavour in cells.values())
    total = sum(counts.values())
    return counts, total


def main():
    if len(sys.argv) < 2:
        fail("no stages given")
    stages = []
    for argument in sys.argv[1:]:
        if "=" not in argument:
            fail(f"argument {argument} is not STAGE=LIST")
        stage, path = argument.split("=", 1)
        stages.append((stage, read_list(path)))

    print(f"{'stage':<22} {'cells':>8} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT share':>11}")
    for stage, cells in stages:
        counts, total = shares(cells)
        print(f"{stage:<22} {total:>8} {counts['LVT']:>7} {counts['RVT']:>7} {counts['SLVT']:>7} "
              f"{100.0 * counts['SLVT'] / total:>10.2f}%")

    for (before_stage, before), (stage, after) in zip(stages, stages[1:]):
        print(f"\n{stage} against {before_stage}")
        added = collections.Counter()
        for name, (cell, flavour) in after.items():
            if name not in before:
                added[(kind(name, cell), flavour)] += 1
        resized = collections.Counter()
        for name, (cell, flavour) in after.items():
            if name in before and before[name][0] != cell:
                resized[(before[name][1], flavour)] += 1
        removed = collections.Counter(flavour for name, (cell, flavour) in before.items() if name not in after)
        for (label, flavour), count in sorted(added.items()):
            print(f"  added   {label:<24} {flavour:<5} {count:>7}")
        for (old, new), count in sorted(resized.items()):
            change = "resized" if old == new else "swapped"
            print(f"  {change} {old + ' to ' + new:<24} {'':<5} {count:>7}")
        for flavour, count in sorted(removed.items()):
            print(f"  removed {'':<24} {flavour:<5} {count:>7}")
        if not added and not resized and not removed:
            print("  no change")


if __name__ == "__main__":
    main()
