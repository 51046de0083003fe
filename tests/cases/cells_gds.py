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

CASES = {
    "cells_approved": (APPROVED, None),
    "cells_excluded": (APPROVED + [(EXCLUDED, 1)], None),
    "cells_hidden": (APPROVED, EXCLUDED),
    "cells_slvt": ([("NAND2x1_ASAP7_75t_SL", 4), ("INVx2_ASAP7_75t_R", 1), ("TAPCELL_ASAP7_75t_R", 2)], None),
}


# hidden, where given, is a cell placed inside the first via rather than in the top
def write(path, cells, hidden):
    layout = kdb.Layout()
    layout.dbu = 0.001
    metal = layout.layer(kdb.LayerInfo(19, 0))
    top = layout.create_cell("tess")
    x = 0
    for name, count in cells + VIAS:
        cell = layout.create_cell(name)
        cell.shapes(metal).insert(kdb.Box(0, 0, 216, 270))
        if hidden and name == VIAS[0][0]:
            inner = layout.create_cell(hidden)
            inner.shapes(metal).insert(kdb.Box(0, 0, 216, 270))
            cell.insert(kdb.CellInstArray(inner.cell_index(), kdb.Trans()))
        for _ in range(count):
            top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(x, 0)))
            x += 216
    layout.write(str(path))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cells_gds.py FOLDER")
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for name, (cells, hidden) in CASES.items():
        write(folder / f"{name}.gds", cells, hidden)
        print(f"wrote {folder / name}.gds")


if __name__ == "__main__":
    main()
