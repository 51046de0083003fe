#!/usr/bin/env python3
# usage: utilization_levels.py FOLDER
# Writes a lane of the case abstract's size (tests/cases/tess_lane_case.lef) at two densities and a top that holds
# three of them. The dense lane fills 87.83% of its core and puts the whole block at 76.95%, and the other fills
# 67.00% and leaves the whole block at 62.18%

import pathlib
import sys

SITE = 54
ROW = 270
MARGIN = 1080
TAP = ("TAPCELL_ASAP7_75t_R", 108)
FLOP = ("SDFHx1_ASAP7_75t_R", 1350)
LANE = (34560, 51840)
TOP = (120000, 60000)
LANE_PLACES = [(2160, 1080), (38880, 1080), (75600, 1080)]


def rows(width, height):
    count = (height - 2 * MARGIN) // ROW
    sites = (width - 2 * MARGIN) // SITE
    return [(MARGIN, MARGIN + index * ROW, "N" if index % 2 == 0 else "FS", sites) for index in range(count)]


def write(path, design, size, components, row_list):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {size[0]} {size[1]} ) ;"]
    for index, (x, y, orient, sites) in enumerate(row_list):
        lines.append(f"ROW row{index} asap7sc7p5t {x} {y} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


# a tap at the start of each row, then flops side by side
def fill_row(components, prefix, x, y, orient, flops, blocked=()):
    components.append((f"{prefix}tap_{y}", TAP[0], x, y, orient, "FIXED"))
    x += TAP[1]
    placed = 0
    while placed < flops:
        overlapped = [high for low, high in blocked if x < high and low < x + FLOP[1]]
        if overlapped:
            x = max(overlapped)
            continue
        components.append((f"{prefix}flop_{y}_{placed}", FLOP[0], x, y, orient, "PLACED"))
        x += FLOP[1]
        placed += 1


def lane(path, flops):
    components = []
    row_list = rows(*LANE)
    for x, y, orient, _ in row_list:
        fill_row(components, "u_port.", x, y, orient, flops)
    write(path, "tess_lane", LANE, components, row_list)


def top(path):
    components = [(f"g_lane\\[{index}\\].u_lane", "tess_lane", x, y, "N", "FIXED")
                  for index, (x, y) in enumerate(LANE_PLACES)]
    row_list = rows(*TOP)
    for x, y, orient, _ in row_list:
        covered = [(lx, lx + LANE[0]) for lx, ly in LANE_PLACES if ly <= y < ly + LANE[1]]
        fill_row(components, "u_drain.", x, y, orient, 5 if covered else 80, covered)
    write(path, "tess", TOP, components, row_list)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: utilization_levels.py FOLDER")
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    lane(folder / "utilization_lane_over.def", 21)
    lane(folder / "utilization_lane_within.def", 16)
    top(folder / "utilization_top.def")


if __name__ == "__main__":
    main()
