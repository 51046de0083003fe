#!/usr/bin/env python3
# usage: floorplan_band.py [--mirror INDEX] FILE.def
# Writes a top of 130 x 65 um that keeps every rule of the top's floorplan check. Its three lane blocks of the case
# abstract's size (tests/cases/tess_lane_case.lef) and one scan flop fill 67.1% of the core, within the band of 55
# to 68%. With --mirror, lane INDEX stands in MX (FS) at the same place, which breaks the lanes' orientation rule
# alone

import argparse
import pathlib

SITE = 54
ROW = 270
MARGIN = 1080
DIE = (130000, 65000)
LANE_PLACES = [(8640, 8640), (47520, 8640), (86400, 8640)]
SUPPLY_LAYERS = ["M1", "M2", "M5", "M6", "M7", "M8", "M9"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mirror", type=int, choices=range(len(LANE_PLACES)))
    parser.add_argument("path", type=pathlib.Path)
    arguments = parser.parse_args()
    path = arguments.path
    path.parent.mkdir(parents=True, exist_ok=True)
    width, height = DIE
    count = (height - 2 * MARGIN) // ROW
    sites = (width - 2 * MARGIN) // SITE
    right = MARGIN + sites * SITE

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tess ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for index in range(count):
        orient = "N" if index % 2 == 0 else "FS"
        lines.append(f"ROW row{index} asap7sc7p5t {MARGIN} {MARGIN + index * ROW} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")

    lines.append(f"COMPONENTS {len(LANE_PLACES) + 1} ;")
    for index, (x, y) in enumerate(LANE_PLACES):
        orient = "FS" if index == arguments.mirror else "N"
        lines.append(f"    - g_lane\\[{index}\\].u_lane tess_lane + FIXED ( {x} {y} ) {orient} ;")
    lines.append(f"    - u_scan.flop SDFHx1_ASAP7_75t_R + PLACED ( {2 * MARGIN} {MARGIN} ) N ;")
    lines.append("END COMPONENTS")

    # scan_en on the bottom edge, the supplies' pins on M9 in the middle of the die
    lines += ["PINS 3 ;",
              "    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 4000 12 ) N ;"]
    for offset, (name, use) in enumerate([("VDD", "POWER"), ("VSS", "GROUND")]):
        lines += [f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}",
                  f"      + PORT + LAYER M9 ( -500 -500 ) ( 500 500 ) + FIXED ( {width // 2 + offset * 4000} {height // 2} ) N ;"]
    lines.append("END PINS")

    # one strap of each supply on each of its layers, the two a row apart
    lines.append("SPECIALNETS 2 ;")
    for offset, (name, use) in enumerate([("VDD", "POWER"), ("VSS", "GROUND")]):
        y = MARGIN + offset * ROW
        shapes = [f"{layer} 72 + SHAPE STRIPE ( {MARGIN} {y} ) ( {right} {y} )" for layer in SUPPLY_LAYERS]
        lines.append(f"    - {name} ( * {name} )")
        lines.append(f"      + ROUTED {shapes[0]}")
        lines += [f"      NEW {shape}" for shape in shapes[1:]]
        lines.append(f"      + USE {use} ;")
    lines.append("END SPECIALNETS")

    lines += ["NETS 1 ;", "    - scan_en ( PIN scan_en ) ( u_scan.flop SE ) ;", "END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
