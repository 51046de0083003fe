#!/usr/bin/env python3
# usage: flat_cases.py LANE_NETLIST LANE_SPEF OUT [PORT]
# Writes bad copies of the lane's netlist and parasitics into OUT, one fault in each, for make flat-timing-cases.
# PORT (in_valid unless given) is the input whose wire is made slow.

import re
import sys
from pathlib import Path

netlist, spef, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
port = sys.argv[4] if len(sys.argv) > 4 else "in_valid"
out.mkdir(parents=True, exist_ok=True)
(out / "missing.spef").unlink(missing_ok=True)

# netlist whose first cell has a type that no library holds
text = netlist.read_text()
cell = re.compile(r"^(\s*)(\w+_ASAP7_75t_\w+)(\s+\S+\s*\()", re.M)
first = cell.search(text)
if not first:
    sys.exit("flat_cases: no cell in the lane's netlist")
(out / "lane_unknown_cell.v").write_text(text[:first.start(2)] + "UNKNOWN_ASAP7_75t_R" + text[first.end(2):])

# parasitics without the first net that has a driver and a load, and with the wire from PORT given a
# thousand times its resistance and a hundred times its capacitance to ground
names = {}
dropped = None
slowed = None
in_names = in_net = False
with open(spef) as source, open(out / "lane_dropped.spef", "w") as drop, \
        open(out / "lane_slow_input.spef", "w") as slow:
    net = []
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_names = True
        elif in_names and re.match(r"\*\d+ ", line):
            index, name = line.split(None, 1)
            names[index] = name.strip()
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            in_names = False
        if line.startswith("*D_NET "):
            in_net = True
            net = []
        if not in_net:
            drop.write(line)
            slow.write(line)
            continue
        net.append(line)
        if not line.startswith("*END"):
            continue
        in_net = False
        name = names.get(net[0].split()[1], net[0].split()[1])
        pins = [row.split() for row in net if row.startswith("*I ") or row.startswith("*P ")]
        driven = any(row[0] == "*I" and row[2] == "O" for row in pins)
        loaded = any(row[0] == "*I" and row[2] == "I" for row in pins)
        if dropped is None and driven and loaded:
            dropped = name
        else:
            drop.writelines(net)
        if name == port:
            slowed = name
            section = None
            for index, row in enumerate(net):
                if row.startswith("*"):
                    section = row.split()[0]
                elif (section, len(row.split())) in (("*RES", 4), ("*CAP", 3)):
                    fields = row.split()
                    fields[-1] = f"{float(fields[-1]) * (1000 if section == '*RES' else 100):g}"
                    net[index] = " ".join(fields) + "\n"
        slow.writelines(net)
if dropped is None:
    sys.exit("flat_cases: no net with a driver and a load in the lane's SPEF")
if slowed is None:
    sys.exit(f"flat_cases: no net of port {port} in the lane's SPEF")
print(f"bad copies in {out}: cell {first.group(2)} unknown, net {dropped} dropped, wire of {slowed} slowed")
