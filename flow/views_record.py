#!/usr/bin/env python3
# usage: views_record.py signoff REPORT OUT --root ROOT --build BUILD --level NAME --def DEF --gds GDS [--merged GDS]
#        views_record.py manifest VIEWS --root ROOT --run NAME --odb ODB [--lane FILE ...] [--both FILE ...]
# Exit 1 where the sign-off report is missing, partial or of another layout, or the run is not in the run table.

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def figure(value):
    return f"{value:.6g}" if isinstance(value, float) else str(value)


def signoff(args):
    report_path = Path(args.report)
    if not report_path.is_file():
        fail(f"no sign-off report of {args.level} ({report_path}): the views need a whole sign-off run of each level "
             f"on this layout (make signoff), and one of {args.level} is missing or still running")
    report = json.loads(report_path.read_text())
    for key in ("verdict", "checks", "figures", "inputs", "not_run"):
        if key not in report:
            fail(f"{report_path} has no '{key}'")
    if report["not_run"] or report["verdict"] == "PARTIAL":
        fail(f"{report_path} is of a partial run (not run: {', '.join(report['not_run'])})")

    # the report must be of this very layout. The sign-off names files in the build folder as build/..., wherever
    # that folder stands
    def name_of(path):
        path = os.path.abspath(path)
        build = os.path.abspath(args.build)
        if os.path.commonpath([path, build]) == build:
            return os.path.join("build", os.path.relpath(path, build))
        return os.path.relpath(path, os.path.abspath(args.root))

    layout = []
    for path in (args.def_file, args.gds):
        name = name_of(path)
        if name not in report["inputs"]:
            fail(f"{report_path} does not name {name} among its inputs")
        if report["inputs"][name] != sha256(path):
            fail(f"{report_path} is of another {name} than the one in the build")
        layout.append(f"{name} sha256 {report['inputs'][name]}")

    # the copy that the top merged must be the layout that this report judged
    if args.merged:
        name = name_of(args.merged)
        if sha256(args.merged) != report["inputs"][name_of(args.gds)]:
            fail(f"{name}, which the top merges, is another GDS than the one that {report_path} judged")
        layout.append(f"merged into the top from {name}, the same sha256")

    lines = [f"sign-off of {report.get('name', '?')}: SIGNOFF {report['verdict']}, whole run"]
    lines += [f"layout: {entry}" for entry in layout]
    lines.append("")
    width = max(len(name) for name in report["checks"])
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"{check['status'].upper():5} {name:{width}} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")
        for item in items:
            if item.get("status") != "pass":
                lines.append(f"        {item.get('status')} {item.get('name')}: {item.get('text')}")
        for note in check.get("notes", []):
            lines.append(f"        note: {note}")
        for key, entry in check.get("figures", {}).items():
            value = entry.get("value") if isinstance(entry, dict) else entry
            lines.append(f"        {key} = {figure(value)}")
    lines.append("")
    lines.append("figures:")
    lines += [f"    {key} = {figure(value)}" for key, value in report["figures"].items()]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"sign-off results: SIGNOFF {report['verdict']}, {len(report['checks'])} checks")


def run_commit(root, run):
    table = (Path(root) / "runs" / "README.rst").read_text()
    match = re.search(rf"^``{re.escape(run)}``\s+(\w+)\s", table, re.M)
    if not match:
        fail(f"run {run} is not in the run table: name the layout's run (VIEWS_RUN=route-N) as runs/README.rst lists it")
    return match.group(1)


def net_capacitances(path):
    names = {}
    totals = {}
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "map" and line.startswith("*") and " " in line:
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET "):
                words = line.split()
                totals[names.get(words[1], words[1])] = float(words[2])
    return totals


def manifest(args):
    if not args.run:
        fail("name the layout's run on the make line, as the run table lists it (VIEWS_RUN=route-N)")
    layout_commit = run_commit(args.root, args.run)
    git = ["git", "-C", args.root]
    head = subprocess.run(git + ["rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(git + ["status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout
    views = Path(args.views)
    files = sorted(path for path in views.rglob("*") if path.is_file() and path.name != "manifest.txt")
    lines = [
        f"layout run {args.run}, laid out at commit {layout_commit} (the run table)",
        f"views written at commit {head}{' with local changes' if changed else ''}",
        f"database {os.path.relpath(args.odb, args.root)} sha256 {sha256(args.odb)}",
        "",
    ]
    width = max(len(str(path.relative_to(views))) for path in files)
    lanes, both = set(args.lane), set(args.both)
    for name in sorted((lanes | both) - {str(path.relative_to(views)) for path in files}):
        fail(f"{name} is not among the views")
    lines.append(f"{'file':{width}} {'bytes':>11} {'sha256':64} level")
    digests = {}
    for path in files:
        digest = sha256(path)
        digests.setdefault(digest, []).append(str(path.relative_to(views)))
        name = str(path.relative_to(views))
        level = "tess_lane" if name in lanes else "tess+tess_lane" if name in both else "tess"
        lines.append(f"{name:{width}} {path.stat().st_size:>11} {digest} {level}")
    for names in digests.values():
        if len(names) > 1:
            lines.append(f"equal content: {', '.join(names)}")

    # the corners' parasitics of each level, net by net
    for level in ("tess", "tess_lane"):
        spefs = [path for path in files if path.suffix == ".spef" and
                 ("tess_lane" if path.name in lanes else "tess") == level]
        if len(spefs) < 2:
            continue
        first = net_capacitances(spefs[0])
        differing = 0
        for path in spefs[1:]:
            other = net_capacitances(path)
            differing = max(differing, len(set(first) ^ set(other)) + sum(1 for net in first if net in other and not math.isclose(other[net], first[net], rel_tol=1e-5)))
        names = ", ".join(path.name for path in spefs)
        if differing:
            lines.append(f"parasitics of {level}: {names} differ at {differing} nets")
        else:
            lines.append(f"parasitics of {level}: {names} give each of {len(first)} nets the same total capacitance, to five digits")
    (views / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files of run {args.run}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("signoff")
    report.add_argument("report")
    report.add_argument("out")
    report.add_argument("--root", required=True)
    report.add_argument("--build", required=True)
    report.add_argument("--level", required=True)
    report.add_argument("--def", dest="def_file", required=True)
    report.add_argument("--gds", required=True)
    report.add_argument("--merged", default="")
    listing = commands.add_parser("manifest")
    listing.add_argument("views")
    listing.add_argument("--root", required=True)
    listing.add_argument("--run", default="")
    listing.add_argument("--odb", required=True)
    listing.add_argument("--lane", nargs="*", default=[])
    listing.add_argument("--both", nargs="*", default=[])
    args = parser.parse_args()
    {"signoff": signoff, "manifest": manifest}[args.command](args)


if __name__ == "__main__":
    main()
