"""Usage: lane_abstract.py LEF GDS LYT OUT

Writes the lane block's abstract for the top level: the block's own LEF, with the obstructions in the strips along
its west and east edges, where its pins stand, replaced by the metal that its GDS holds there, and each pin joined by
the wire that leaves it there. The block's abstract fills those strips whole between pins, and the spacing to those
wide shapes leaves about half the pins without a way in from outside; its pins also end 24 nm short of the block's
obstruction, and the end-of-line keep-out of M4 and M6 then reaches the neighbouring shapes.
"""

import re
import sys

import klayout.db as db


def layer_map(path):
    text = open(path).read()
    return {name: int(number) for name, number in re.findall(r"'(M\d+) : (\d+)/0'", text)}


def rect_of(line):
    return [float(value) for value in line.split()[1:5]]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip())
        sys.exit(2)
    lef_path, gds_path, lyt_path, out_path = sys.argv[1:]
    lines = open(lef_path).read().split("\n")
    numbers = layer_map(lyt_path)

    macro = next((line.split()[1] for line in lines if line.strip().startswith("MACRO ")), None)
    size = next((line.split() for line in lines if line.strip().startswith("SIZE ")), None)
    if macro is None or size is None:
        print(f"lane abstract: no macro or size in {lef_path}")
        sys.exit(2)
    width = float(size[1])

    # obstruction rectangles by layer, with their line numbers
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        print(f"lane abstract: no obstructions in {lef_path}")
        sys.exit(2)
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    layers = {}
    current = None
    for index in range(start + 1, end):
        words = lines[index].split()
        if words[:1] == ["LAYER"]:
            current = words[1]
            layers[current] = []
        elif words[:1] == ["RECT"]:
            layers[current].append((index, rect_of(lines[index])))

    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(macro)
    if cell is None:
        print(f"lane abstract: no cell {macro} in {gds_path}")
        sys.exit(2)
    unit = layout.dbu

    # pin shapes by layer, with the line of each rectangle
    pins_by_layer = {}
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            current = words[1]
        elif words[:1] == ["OBS"]:
            current = None
        elif words[:1] == ["LAYER"] and current is not None:
            layer = words[1]
        elif words[:1] == ["RECT"] and current is not None:
            pins_by_layer.setdefault(layer, []).append((index, rect_of(line)))

    # a layer whose largest obstruction leaves strips at the edges gets the GDS's own metal in them: the metal that
    # touches a pin is that pin's net and joins the pin, so that the pin does not end where its wire goes on, and
    # the rest is obstruction
    dropped = set()
    added = {}
    extended = {}
    for name, rects in layers.items():
        largest = max((rect for _, rect in rects), key=area)
        west, east = largest[0], largest[2]
        if west <= 0 and east >= width:
            continue
        if name not in numbers:
            print(f"lane abstract: no GDS layer for {name}")
            sys.exit(2)
        metal = db.Region(cell.begin_shapes_rec(layout.layer(numbers[name], 0)))
        pins = db.Region(cell.begin_shapes_rec(layout.layer(numbers[name], 251)))
        shapes = []
        joined = 0
        for low, high in ((0.0, west), (east, width)):
            strip = db.Region(db.Box(round(low / unit), cell.bbox().bottom, round(high / unit), cell.bbox().top))
            rest = ((metal & strip) - pins).merged()
            for polygon in rest.not_interacting(pins).each():
                for box in polygon.decompose_trapezoids():
                    box = box.bbox()
                    shapes.append((box.left * unit, box.bottom * unit, box.right * unit, box.top * unit))
            for polygon in rest.interacting(pins).each():
                box = polygon.bbox()
                found = [index for index, rect in pins_by_layer.get(name, [])
                         if rect[0] * (1 - 1e-9) <= box.right * unit + 1e-6 and box.left * unit <= rect[2] + 1e-6
                         and rect[1] <= box.top * unit + 1e-6 and box.bottom * unit <= rect[3] + 1e-6]
                if len(found) != 1:
                    print(f"lane abstract: metal at {box} on {name} touches {len(found)} pins")
                    sys.exit(2)
                for piece in polygon.decompose_trapezoids():
                    piece = piece.bbox()
                    extended.setdefault(found[0], []).append(
                        (piece.left * unit, piece.bottom * unit, piece.right * unit, piece.top * unit))
                joined += 1
        for index, rect in rects:
            if rect[2] <= west + 1e-6 or rect[0] >= east - 1e-6:
                dropped.add(index)
        added[name] = shapes
        print(f"lane abstract: {name}, {sum(1 for _, rect in rects if rect[2] <= west + 1e-6 or rect[0] >= east - 1e-6)} "
              f"edge obstructions replaced by {len(shapes)} shapes of the GDS, {joined} pieces of wire joined to their pins")

    out = []
    current = None
    for index, line in enumerate(lines):
        if start < index < end and line.split()[:1] == ["LAYER"]:
            current = line.split()[1]
            out.append(line)
            indent = line[:len(line) - len(line.lstrip())] + "    "
            for low_x, low_y, high_x, high_y in added.get(current, []):
                out.append(f"{indent}RECT {low_x:.3f} {low_y:.3f} {high_x:.3f} {high_y:.3f} ;")
            continue
        if index not in dropped:
            out.append(line)
        indent = line[:len(line) - len(line.lstrip())]
        for low_x, low_y, high_x, high_y in extended.get(index, []):
            out.append(f"{indent}RECT {low_x:.3f} {low_y:.3f} {high_x:.3f} {high_y:.3f} ;")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
