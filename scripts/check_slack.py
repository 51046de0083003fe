import re
import sys

# usage: check_slack.py place REPORT PENDING
#        check_slack.py route PENDING REPORT...  (one report for each mode and corner)
# A figure that misses its bound fails unless tb/pending has a row for it, and a row whose figure
# is met fails too. Exit 2 where a report or one of its figures cannot be read.


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        print(f"slack check: cannot read {path}: {error}")
        sys.exit(2)


def one(report, pattern, path, what):
    found = re.findall(pattern, report, re.M)
    if len(found) != 1:
        print(f"slack check: expected one '{what}' line in {path}, found {len(found)}")
        sys.exit(2)
    return float(found[0])


def listed_keys(pending_path):
    keys = set()
    try:
        for line in open(pending_path):
            if line.split():
                keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def judge(figures, keys):
    # figures: (key, label, value, met)
    status = 0
    for key, label, value, met in figures:
        listed = key in keys
        if met and listed:
            verdict = "FAIL (met, but listed in tb/pending)"
            status = 1
        elif met:
            verdict = "pass"
        elif listed:
            verdict = "open (listed in tb/pending)"
        else:
            verdict = "FAIL"
            status = 1
        print(f"{label:45s} {value:12.2f}  {verdict}")
    return status


def setup_problems(report, path):
    section = re.search(r"^check_setup begin$(.*?)^check_setup end$", report, re.M | re.S)
    if not section:
        print(f"slack check: no check_setup section in {path}")
        sys.exit(2)
    counts = re.findall(r"^Warning: There (?:is|are) ([0-9]+) ", section.group(1), re.M)
    return sum(int(count) for count in counts)


mode = sys.argv[1] if len(sys.argv) > 1 else ""
if mode == "place" and len(sys.argv) == 4:
    report_path, pending_path = sys.argv[2], sys.argv[3]
    report = read(report_path)
    slack = one(report, r"^worst slack max (-?[0-9.]+)\s*$", report_path, "worst slack max")
    status = judge([("place_slack", "worst setup slack after placement (ps)", slack, slack >= 0)],
                   listed_keys(pending_path))
elif mode == "route" and len(sys.argv) >= 4:
    pending_path = sys.argv[2]
    keys = listed_keys(pending_path)
    figures = []
    for path in sys.argv[3:]:
        report = read(path)
        found = re.findall(r"^mode (\S+), corner (\S+), extracted parasitics\s*$", report, re.M)
        if len(found) != 1:
            print(f"slack check: no mode and corner line in {path}")
            sys.exit(2)
        name = "_".join(found[0])
        setup = one(report, r"^worst slack max (-?[0-9.]+)\s*$", path, "worst slack max")
        hold = one(report, r"^worst slack min (-?[0-9.]+)\s*$", path, "worst slack min")
        figures.append((f"route_setup_{name}", f"{name}: worst setup slack (ps)", setup, setup >= 0))
        figures.append((f"route_hold_{name}", f"{name}: worst hold slack (ps)", hold, hold >= 0))
        problems = setup_problems(report, path)
        figures.append((f"route_constraints_{name}", f"{name}: unconstrained or unclocked items", problems, problems == 0))
    for key, label, pattern in (("route_unrouted", "unrouted nets", r"^unrouted nets ([0-9]+)\s*$"),
                                ("route_supply", "unconnected supply pins", r"^unconnected supply pins ([0-9]+)\s*$"),
                                ("route_drc", "router violations", r"^router violations ([0-9]+)\s*$")):
        count = one(report, pattern, path, label)
        figures.append((key, label, count, count == 0))
    status = judge(figures, keys)
else:
    print("usage: check_slack.py place REPORT PENDING | route PENDING REPORT...")
    sys.exit(2)

print("slack check: FAIL" if status else "slack check: PASS or open as listed")
sys.exit(status)
