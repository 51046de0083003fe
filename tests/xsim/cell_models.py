#!/usr/bin/env python3
# the kit models the RVT cells only, and the netlist mixes all three flavours, whose logic is the same.
# The renamed copies go to the build folder, never into the repository

import argparse
import pathlib
import re

FLAVOURS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.M | re.S)
MODULE = re.compile(r"\b(module\s+\w+)_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    if len(sources) < 6:
        raise SystemExit(f"cell_models: models missing in {kit}")

    listed = []
    for source in sources:
        text = source.read_text()
        if "_ASAP7_75t_R" not in text:
            raise SystemExit(f"cell_models: no RVT cells in {source}")
        listed.append(str(source))
        body = PRIMITIVE.sub("", text)
        for flavour in FLAVOURS[1:]:
            renamed = MODULE.sub(lambda found: f"{found.group(1)}_ASAP7_75t_{flavour}", body)
            target = out / source.name.replace("_RVT_", f"_{flavour}VT_").replace("empty.v", f"empty_{flavour}.v")
            target.write_text(renamed)
            listed.append(str(target))

    (out / "cells.f").write_text("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
