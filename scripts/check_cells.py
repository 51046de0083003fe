#!/usr/bin/env python3
# usage: check_cells.py --cells DIR [--macro NAME ...] [--top NAME] [--max-slvt PCT] [--slvt-open ROW] [--units REPORT]
#            [--block NAME=FILE [--instances COUNT]] FILE.v|FILE.gds

import argparse
import collections
import pathlib
import re
import sys

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "wand", "wor", "parameter",
    "localparam", "defparam", "specify", "endspecify", "timescale",
}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\S")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# the DEF reader streams vias and metal fill as cells of their own
GEOMETRY_CELL = re.compile(r"^(VIA_|\$\$\$)|_DEF_FILL$")


def fail(message):
    print(f"error: {message}")
    sys.exit(2)


def read_lists(folder):
    approved = set()
    for path in sorted(folder.glob("approved_*.txt")):
        approved.update(line.strip() for line in path.read_text().splitlines() if line.strip())
    if not approved:
        fail(f"no approved_*.txt in {folder}")
    physical_path = folder / "physical.txt"
    if not physical_path.exists():
        fail(f"{physical_path} is missing")
    physical = {line.strip() for line in physical_path.read_text().splitlines() if line.strip()}
    return approved, physical


# unit of a flat instance name: its path up to the first instance of a unit (u_*), else the top
def unit_of(name):
    parts = name.lstrip("\\").split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "(top)"


def netlist_counts(path, top):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)

    modules = {}
    units = {}
    current = None
    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule":
            if current is None:
                fail("endmodule without module")
            current = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "module":
            if len(statement) < 2:
                fail("module without a name")
            current = statement[1]
            modules[current] = collections.Counter()
            units[current] = []
        elif current is not None and statement and statement[0] not in KEYWORDS:
            kind = statement[0]
            rest = statement[1:]
            if rest and rest[0] == "#":
                depth = 0
                for index, token_ in enumerate(rest[1:], start=1):
                    depth += token_ == "("
                    depth -= token_ == ")"
                    if depth == 0:
                        rest = rest[index + 1:]
                        break
            if len(rest) >= 2 and TOKEN.fullmatch(rest[0]) and rest[1] in "([":
                modules[current][kind] += 1
                units[current].append((kind, rest[0]))
            else:
                fail(f"unparsed statement in {current}: {' '.join(statement[:8])}")
        statement = []
    if current is not None:
        fail(f"module {current} has no endmodule")
    if not modules:
        fail(f"no module in {path}")

    if top is None:
        used = {kind for counts in modules.values() for kind in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"cannot tell the top among {tops}; give --top")
        top = tops[0]
    if top not in modules:
        fail(f"no module {top}")

    flat = collections.Counter()

    def walk(name, times, trail):
        if name in trail:
            fail(f"module {name} instantiates itself")
        for kind, count in modules[name].items():
            if kind in modules:
                walk(kind, times * count, trail | {name})
            else:
                flat[kind] += times * count

    walk(top, 1, frozenset())

    # cells by unit: a module instance of the top is a unit, and flat names carry their unit's path
    sizes = {}

    def size(name):
        if name not in sizes:
            sizes[name] = sum(count * (size(kind) if kind in modules else 1)
                              for kind, count in modules[name].items())
        return sizes[name]

    by_unit = collections.Counter()
    for kind, name in units[top]:
        if kind in modules:
            by_unit[name.lstrip("\\")] += size(kind)
        else:
            by_unit[unit_of(name)] += 1
    return flat, by_unit


def child_counts(cell):
    cells = collections.Counter()
    geometry = collections.Counter()
    for instance in cell.each_inst():
        name = instance.cell.name
        count = instance.size()
        if GEOMETRY_CELL.match(name) and instance.cell.child_cells() == 0:
            geometry[name] += count
        else:
            cells[name] += count
    return cells, geometry


def gds_counts(path, top, blocks=()):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout module is not importable; run with the PDK tools' Python")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top:
        cell = layout.cell(top)
        if cell is None:
            fail(f"no cell {top} in {path}")
    else:
        tops = [layout.cell(index) for index in layout.each_top_cell()]
        tops = [cell for cell in tops if not GEOMETRY_CELL.match(cell.name)]
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {path}; give --top")
        cell = tops[0]

    # every child of the top is a placed cell or a via. Anything else, a via with cells inside it too, counts as a
    # cell and meets the list
    flat, geometry = child_counts(cell)
    print(f"top cell: {cell.name}")
    if geometry:
        print(f"geometry cells (vias, fill): {sum(geometry.values())} in {len(geometry)} kinds")

    # the cells inside a hardened block, where the merge put them into this GDS
    contents = {}
    for name in blocks:
        block = layout.cell(name)
        if block is not None and block.child_cells():
            contents[name] = child_counts(block)[0]
    return flat, None, contents


def is_gds(path):
    return path.suffix in {".gds", ".gds2", ".gz"} and ".gds" in path.name


def counts_of(path, top, blocks=()):
    if not path.exists():
        fail(f"{path} does not exist")
    if is_gds(path):
        flat, units, contents = gds_counts(path, top, blocks)
    else:
        flat, units = netlist_counts(path, top)
        contents = {}
    if not flat:
        fail(f"no instance in {path}")
    return flat, units, contents


def tally(flat, approved, physical, macros):
    by_flavour = collections.Counter()
    logic = 0
    for kind, count in flat.items():
        if kind in approved and kind not in physical:
            flavour = kind.rsplit("_", 1)[-1]
            by_flavour[FLAVOURS.get(flavour, flavour)] += count
            logic += count
    return {
        "outside": {kind: count for kind, count in flat.items() if kind not in approved and kind not in macros},
        "flavours": by_flavour,
        "logic": logic,
        "macros": sum(count for kind, count in flat.items() if kind in macros),
        "physical": sum(count for kind, count in flat.items() if kind in physical),
        "share": 100.0 * by_flavour["SLVT"] / logic if logic else 0.0,
    }


def print_tally(title, figures, limit):
    if title:
        print(title)
    print(f"standard cells: {figures['logic']} (fill, tap and decap: {figures['physical']}), macros: {figures['macros']}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"  {flavour}: {figures['flavours'][flavour]}")
    print(f"SLVT share: {figures['share']:.2f}% (limit {limit:g}%)")


# a hardened block inside the design is counted from its own netlist or GDS once for each of its instances. A GDS
# that holds the block's cells as well must hold the same ones as the block's own file
def whole_block(flat, contents, design, name, path, instances):
    count = flat.pop(name, 0)
    if count == 0:
        fail(f"{design} holds no instance of {name}")
    consistent = True
    if instances is not None and count != instances:
        consistent = False
        print(f"FAIL: {design} holds {count} instances of {name}, where {instances} are required")
    block = counts_of(path, name)[0]
    if name in contents:
        inside = contents[name]
        changed = sorted(kind for kind in set(inside) | set(block) if inside[kind] != block[kind])
        if changed:
            consistent = False
            print(f"FAIL: the cell {name} in {design} differs from {path} in {len(changed)} kinds, first {changed[:5]}")
        else:
            print(f"the cell {name} in {design} holds the same cells as {path}")
    whole = collections.Counter(flat)
    for kind, number in block.items():
        whole[kind] += count * number
    return block, whole, count, consistent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, type=pathlib.Path)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--max-slvt", type=float, default=28.0)
    # ROW of tb/pending lists the share over its limit: a share over it is reported, one within it fails
    parser.add_argument("--slvt-open", metavar="ROW")
    parser.add_argument("--units", type=pathlib.Path)
    # the whole block: the design's instances of the block NAME counted as the cells of FILE, each
    parser.add_argument("--block", metavar="NAME=FILE")
    parser.add_argument("--instances", type=int, help="instances of the block that the design must hold")
    parser.add_argument("design", type=pathlib.Path)
    args = parser.parse_args()

    approved, physical = read_lists(args.cells)
    macros = set(args.macro)
    block_name = None
    if args.block:
        block_name, _, block_path = args.block.partition("=")
        if not block_name or not block_path:
            fail(f"--block {args.block}: NAME=FILE is needed")
        macros.discard(block_name)
    elif args.instances is not None:
        fail("--instances needs --block")
    flat, units, contents = counts_of(args.design, args.top, [block_name] if block_name else [])

    print(f"design: {args.design}")
    failed = False
    if block_name:
        print_tally(f"level {args.top or 'top'}, {block_name} as a macro:",
                    tally(flat, approved, physical, macros | {block_name}), args.max_slvt)
        block, flat, count, whole_ok = whole_block(flat, contents, args.design, block_name, pathlib.Path(block_path),
                                               args.instances)
        failed = not whole_ok
        print_tally(f"level {block_name} ({block_path}), counted {count} times:",
                    tally(block, approved, physical, macros), args.max_slvt)
    figures = tally(flat, approved, physical, macros)
    print_tally("whole block:" if block_name else None, figures, args.max_slvt)
    share = figures["share"]

    if args.units:
        if units is None:
            fail("cells by unit come from a netlist only")
        lines = [f"{'unit':40} {'cells':>8}"]
        for unit, count in sorted(units.items()):
            lines.append(f"{unit:40} {count:8}")
        lines.append(f"{'total':40} {sum(units.values()):8}")
        args.units.write_text("\n".join(lines) + "\n")

    outside = figures["outside"]
    if outside:
        failed = True
        print(f"FAIL: {sum(outside.values())} instances outside the approved list")
        for kind, count in sorted(outside.items()):
            print(f"  {kind}: {count}")
    if figures["logic"] == 0:
        failed = True
        print("FAIL: no standard-cell instance")
    if share > args.max_slvt and args.slvt_open:
        print(f"listed miss: SLVT share {share:.2f}% above {args.max_slvt:g}%, open in tb/pending")
    elif share > args.max_slvt:
        failed = True
        print(f"FAIL: SLVT share {share:.2f}% above {args.max_slvt:g}%")
    elif args.slvt_open:
        failed = True
        print(f"FAIL: SLVT share {share:.2f}% is within {args.max_slvt:g}%, but tb/pending lists it as open"
              f" (row {args.slvt_open})")
    print("cells check: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
