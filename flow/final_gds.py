#!/usr/bin/env python3
# usage: final_gds.py MERGED OUT [--block GDS]...
# Run it in a Python that has KLayout's module.
import argparse
import collections
import os
import struct
import sys
from pathlib import Path

import klayout.db as db

DATED_RECORDS = (0x0102, 0x0502)


class Refused(Exception):
    pass


def load(path, layout=None, skip_known=False):
    if not Path(path).is_file():
        raise Refused(f"{path} does not exist")
    layout = layout or db.Layout()
    options = db.LoadLayoutOptions()
    if skip_known:
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(str(path), options)
    return layout


def properties(item):
    return tuple(sorted((repr(name), repr(value)) for name, value in item.properties().items()))


def content(layout, cell):
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            counts[(info.layer, info.datatype, str(shape), properties(shape))] += 1
    for instance in cell.each_inst():
        counts[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb,
                str(instance.a), str(instance.b), properties(instance))] += 1
    return counts


def dated_records(path):
    data = Path(path).read_bytes()
    dated = 0
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise Refused(f"{path}: bad record at byte {position}")
        if kind in DATED_RECORDS and any(data[position + 4:position + 28]):
            dated += 1
        position += length
    return dated


def build(merged_path, blocks):
    final = db.Layout()
    origin = {}

    # blocks first, each cell of one name taken once
    for block in blocks:
        source = load(block)
        if final.cells() and source.dbu != final.dbu:
            raise Refused(f"{block}: database unit {source.dbu} um, {final.dbu} um before it")
        for cell in source.each_cell():
            known = final.cell(cell.name)
            if known is not None and content(final, known) != content(source, cell):
                raise Refused(f"cell {cell.name}: {block} and {origin[cell.name]} hold different layouts")
        load(block, final, skip_known=True)
        for cell in source.each_cell():
            origin.setdefault(cell.name, block)

    # the flow's merge adds a block's cell to the level's cell of the same name, so each such cell must hold
    # the block's layout once or twice and nothing else
    merged = load(merged_path)
    if final.cells() and merged.dbu != final.dbu:
        raise Refused(f"{merged_path}: database unit {merged.dbu} um, the blocks' {final.dbu} um")
    held_twice = collections.Counter()
    for cell in merged.each_cell():
        if cell.name not in origin:
            continue
        block_content = content(final, final.cell(cell.name))
        merged_content = content(merged, cell)
        if merged_content == block_content + block_content:
            held_twice[origin[cell.name]] += 1
        elif merged_content != block_content:
            raise Refused(f"cell {cell.name}: the merge holds other layout than {origin[cell.name]}")
    load(merged_path, final, skip_known=True)

    tops = sorted(cell.name for cell in final.top_cells())
    if tops != sorted(cell.name for cell in merged.top_cells()):
        raise Refused(f"top cells {tops}, not those of {merged_path}")
    extra = sorted({cell.name for cell in final.each_cell()} - {cell.name for cell in merged.each_cell()})
    if extra:
        raise Refused(f"cells {', '.join(extra[:10])} of the blocks are not in {merged_path}")
    return final, origin, held_twice, tops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("merged")
    parser.add_argument("out")
    parser.add_argument("--block", action="append", default=[])
    args = parser.parse_args()
    out = Path(args.out)
    part = out.with_name(out.name + ".part")
    try:
        final, origin, held_twice, tops = build(args.merged, args.block)
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        final.write(str(part), options)
        dated = dated_records(part)
        if dated:
            raise Refused(f"{dated} library or structure headers of {part} still hold a date")
        os.replace(part, out)
    except Refused as error:
        # a doubled or dated GDS must not stand in for the level's final one
        part.unlink(missing_ok=True)
        out.unlink(missing_ok=True)
        print(f"final gds: error: {error}")
        return 1
    for block in args.block:
        taken = sum(1 for name in origin if origin[name] == block)
        print(f"final gds: {taken} cells of {block} written once, {held_twice[block]} of them held twice by the merge")
    print(f"final gds: {out}, {sum(1 for _ in final.each_cell())} cells under {', '.join(tops)}, without dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
