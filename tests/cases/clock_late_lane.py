#!/usr/bin/env python3
# usage: clock_late_lane.py --pin INSTANCE:PORT --ohms R LANES.spef OUT.spef
# Adds R to each resistor at the pin where the top's net joins a lane's (scripts/spef_stitch.py), as a long detour
# of the top's wire to that lane's clock pin would

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--ohms", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    spelled = re.sub(r"([\[\]])", r"\\\1", args.pin.replace("\\", ""))
    marker = re.compile(r"^// joined at " + re.escape(spelled) + r", node (\S+)$")
    join = None
    changed = 0
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            found = marker.match(line)
            if found:
                join = found.group(1)
            words = line.split()
            if words[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                section = words[0]
            elif words[:1] == ["*END"]:
                section = None
                join = None
            elif join and section == "*RES" and len(words) == 4 and join in words[1:3]:
                line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) + args.ohms:g}\n"
                changed += 1
            target.write(line)
    if changed == 0:
        sys.exit(f"clock_late_lane: no resistor at the joined pin {args.pin} in {args.source}")
    print(f"clock_late_lane: {changed} resistors at {args.pin} raised by {args.ohms:g} ohm")


if __name__ == "__main__":
    main()
