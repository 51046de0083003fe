#!/usr/bin/env python3
import argparse
import json
import re
import sys

# kinds of the reference's findings that the job's keys answer for; any other stops the check. A box is a black box
# whose pins come from the RTL (the lane at the top), which both designs read from the reference's .boxes file
KNOWN_KINDS = {"file", "module", "wire", "memory", "x", "box"}
# Reads that the reference finds can pass the ends of their arrays, at index values that the logic never
# forms; golden_x: dont_care covers the x there. Each index is held in range, where it is used, by an
# assertion of the RTL beside the read, which every testbench run checks: the lane's registered select of a
# valid input names one of the registered broadcast records, a run of the scheduler retires at most two curves (the pop and place
# tables hold three entries, the counts above two more than the held ones), the drain's pointers name a lane
# (its lane reads take their index modulo LANES from them) and its skid head and tail stay below the skid's
# depth. The assertions are checked in simulation at the lane counts the testbench runs, and are not proved.
KNOWN_WARNINGS = (
    re.compile(r"the output scan_out is left out$"),
    re.compile(r"\S*/tess_lane\.sv:\d+: this read of in_records(_q)? can pass the end "),
    re.compile(r"\S*/tess_scheduler\.sv:\d+: this read of (pop_after|first_place|second_place|count_above|short_above|reserved_after) can pass the end "),
    re.compile(r"\S*/tess_drain\.sv:\d+: this read of (unread|take|lane_data|skid_data|skid_mask) can pass the end "),
)

# the hardened lane's cell stands for its RTL, so both sides hold it as a box and it is compared at its pins
KNOWN_LIBRARY = (
    re.compile(r"\S*/tess_lane\.sv:\d+: the library has a cell 'tess_lane', which takes the place of this text$"),
)


def findings(path):
    problems = []
    counts = {}
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            kind, _, place = line.partition(" ")
            counts[kind] = counts.get(kind, 0) + 1
            if kind == "warning" and any(known.match(place) for known in KNOWN_WARNINGS):
                continue
            if kind == "library" and any(known.match(place) for known in KNOWN_LIBRARY):
                continue
            if kind not in KNOWN_KINDS:
                problems.append(line)
    if not counts:
        problems.append("no findings read")
    for line in problems:
        print(f"reference finding not covered by the job: {line}", file=sys.stderr)
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"reference findings: {summary}")
    return 1 if problems else 0


def pinless_cells(netlist):
    with open(netlist) as stream:
        text = stream.read()
    return len(re.findall(r"^\s*\w+\s+\\?\S+\s*\(\s*\)\s*;", text, re.M))


def verdict(args):
    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"{args.name}: no report ({error}), exit {args.exit}", file=sys.stderr)
        return 1

    wall = report.get("resources", {}).get("wall_s")
    memory = report.get("resources", {}).get("peak_rss_mb")
    result = report.get("verdict")
    line = f"{args.name}: {result}, exit {args.exit}, {wall:.0f} s, {memory} MB" if wall is not None else \
        f"{args.name}: {result}, exit {args.exit}, no resources in the report"
    print(line)

    failures = []
    if args.exit != args.expect or report.get("exit_code") != args.expect:
        failures.append(f"exit {args.exit} (report {report.get('exit_code')}) where {args.expect} is required")
    wanted = "EQUIVALENT" if args.expect == 0 else "NOT-EQUIVALENT"
    if result != wanted:
        failures.append(f"verdict {result} where {wanted} is required: {report.get('why', '')}")

    if args.expect == 0:
        dropped = report.get("counted", {}).get("instances_dropped", [None, None])
        taps = pinless_cells(args.netlist)
        if dropped[0] != 0:
            failures.append(f"{dropped[0]} instances of the reference dropped")
        if dropped[1] != taps:
            failures.append(f"{dropped[1]} instances of the netlist dropped, where {taps} have no pins")
        for claim in report.get("assumes", []):
            print(f"  under: {claim}")

    for failure in failures:
        print(f"{args.name}: {failure}", file=sys.stderr)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)

    read = sub.add_parser("findings")
    read.add_argument("path")

    check = sub.add_parser("verdict")
    check.add_argument("--name", required=True)
    check.add_argument("--exit", type=int, required=True, help="exit status of the check")
    check.add_argument("--expect", type=int, choices=(0, 1), required=True)
    check.add_argument("--report", required=True)
    check.add_argument("--netlist", required=True)

    args = parser.parse_args()
    if args.command == "findings":
        sys.exit(findings(args.path))
    sys.exit(verdict(args))


if __name__ == "__main__":
    main()
