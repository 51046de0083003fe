#!/usr/bin/env python3
# usage: cells_gds.py FOLDER, with the PDK tools' Python

import pathlib
import sys

import klayout.db as kdb

APPROVED = [
    ("NAND2x1_ASAP7_75t_R", 3),
    ("INVx2_ASAP7_75t_L", 2),
    ("SDFHx1_ASAP7_75t_R", 2),
    ("BUFx2_ASAP7_75t_SL", 1),
    ("TAPCELL_ASAP7_75t_R", 2),
    ("FILLERxp5_ASAP7_75t_R", 4),
    ("fakeregfile_128x64", 1),
]
VIAS = [("VIA_VIA12", 6), ("VIA_via5_6_120_288_1_2_58_322", 2)]

# a hold buffer of fractional drive, which the approved list leaves out
EXCLUDED = "HB1xp67_ASAP7_75t_L"

# two levels: a top of 8 logic cells, one SLVT, with three lanes, and lanes of 5 logic cells with 2 SLVT (40%) or
# one (20%). Counted once, the lane over the share would leave the whole block at 3 of 13 (23%); three times it is
# 7 of 23 (30.4%)
LANES = [("tess_lane", 3)]
LANE_OVER = [("NAND2x1_ASAP7_75t_SL", 2), ("INVx2_ASAP7_75t_R", 2), ("SDFHx1_ASAP7_75t_L", 1), ("TAPCELL_ASAP7_75t_R", 1)]
LANE_WITHIN = [("NAND2x1_ASAP7_75t_SL", 1), ("INVx2_ASAP7_75t_R", 3), ("SDFHx1_ASAP7_75t_L", 1), ("TAPCELL_ASAP7_75t_R", 1)]

CASES = {
    "cells_approved": ("tess", APPROVED, None, None),
    "cells_excluded": ("tess", APPROVED + [(EXCLUDED, 1)], None, None),
    "cells_hidden": ("tess", APPROVED, EXCLUDED, None),
    "cells_slvt": ("tess", [("NAND2x1_ASAP7_75t_SL", 4), ("INVx2_ASAP7_75t_R", 1), ("TAPCELL_ASAP7_75t_R", 2)], None, None),
    "levels_top": ("tess", APPROVED + LANES, None, None),
    "levels_lane_over": ("tess_lane", LANE_OVER, None, None),
    "levels_lane_within": ("tess_lane", LANE_WITHIN, None, None),
    "levels_merged": ("tess", APPROVED + LANES, None, LANE_WITHIN),
    "levels_merged_other": ("tess", APPROVED + LANES, None, LANE_OVER),
}


def place(layout, parent, cells, metal, inner=None, hidden=None):
    x = 0
    for name, count in cells + VIAS:
        cell = layout.cell(name) or layout.create_cell(name)
        if cell.bbox().empty():
            cell.shapes(metal).insert(kdb.Box(0, 0, 216, 270))
        if hidden and name == VIAS[0][0]:
            box = layout.create_cell(hidden)
            box.shapes(metal).insert(kdb.Box(0, 0, 216, 270))
            cell.insert(kdb.CellInstArray(box.cell_index(), kdb.Trans()))
        if inner and name == LANES[0][0] and not cell.child_cells():
            place(layout, cell, inner, metal)
        for _ in range(count):
            parent.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(x, 0)))
            x += 216


# hidden, where given, is a cell placed inside the first via rather than in the top; inner, where given, is what
# the merge put inside the lane's cell
def write(path, top_name, cells, hidden, inner):
    layout = kdb.Layout()
    layout.dbu = 0.001
    metal = layout.layer(kdb.LayerInfo(19, 0))
    top = layout.create_cell(top_name)
    place(layout, top, cells, metal, inner, hidden)
    layout.write(str(path))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cells_gds.py FOLDER")
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name, (top, cells, hidden, inner) in CASES.items():
        write(folder / f"{name}.gds", top, cells, hidden, inner)
        print(f"wrote {folder / name}.gds")


if __name__ == "__main__":
    main()
