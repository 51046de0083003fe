#!/usr/bin/env python3
"""Usage: run_scan.py --chains FILE --netlist FILE --platform DIR --work DIR [--block CELL=NETLIST:CHAINS] [--full].
Exit 1 on a mismatch, 2 when it can't run."""

import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
FLAVOURS = ("R", "L", "SL")
CORE_CHAINS = 8
CHAINS = 9


def cannot_run(message):
    print(f"scan shift: cannot run: {message}")
    sys.exit(2)


# a chain file's chains by index; clocks names the clocks allowed, and a block's own file holds no block lines
def parse_chains(path, clocks=None):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 5 and all(field.isdigit() for field in fields[1:2] + fields[3:]):
                index, clock, length, inversions = int(fields[1]), fields[2], int(fields[3]), int(fields[4])
                if index in chains or (clocks is not None and clock not in clocks):
                    cannot_run(f"{path}:{number}: bad chain line")
                current = {"clock": clock, "length": length, "inversions": inversions, "flops": []}
                chains[index] = current
            elif len(fields) == 2 and current is not None and fields[1].isdigit():
                current["flops"].append((fields[0], int(fields[1])))
            elif clocks is not None and fields[0] == "block" and len(fields) == 5 and current is not None and all(
                    field.isdigit() for field in fields[2:]):
                current["flops"].append(("block", fields[1], int(fields[2]), int(fields[3]), int(fields[4])))
            else:
                cannot_run(f"{path}:{number}: unparsed line")
    if not chains:
        cannot_run(f"no chain in {path}")
    return chains


def read_chains(path):
    chains = parse_chains(path, ("core_clk", "ring_clk"))
    if sorted(chains) != list(range(CHAINS)):
        cannot_run(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# a block's own chains, each flop under the block's instance, with its inversions counted on from those ahead of it
def expand_blocks(chains, blocks, instances, path):
    for index, chain in chains.items():
        flops = []
        inversions = 0
        for entry in chain["flops"]:
            if entry[0] != "block":
                flops.append(entry)
                inversions = entry[1]
                continue
            _, instance, block_chain, length, block_inversions = entry
            cell = instances.get(instance.replace("\\", ""))
            if cell not in blocks or block_chain not in blocks[cell]:
                cannot_run(f"{path}: chain {index} names {instance} chain {block_chain}, which no block chain file holds")
            own = blocks[cell][block_chain]
            if len(own["flops"]) != length or inversions + own["inversions"] != block_inversions:
                cannot_run(f"{path}: chain {index}: {instance} chain {block_chain} has {len(own['flops'])} flops and "
                           f"{own['inversions']} inversions in its own file")
            for name, count in own["flops"]:
                flops.append(((instance, name), inversions + count))
            inversions = block_inversions
        chain["flops"] = flops
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
            cannot_run(f"{path}: chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
        if chain["flops"][-1][1] != chain["inversions"]:
            cannot_run(f"{path}: chain {index} ends on {chain['flops'][-1][1]} inversions, not {chain['inversions']}")
    return chains


def module_texts(paths):
    texts = {}
    for path in paths:
        with open(path) as handle:
            source = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", source, re.M | re.S):
            texts[match.group(1)] = match.group(0)
    return texts


def write_models(netlists, platform, work):
    text = ""
    for netlist in netlists:
        with open(netlist) as handle:
            text += handle.read()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)) - defined - {"module"}
    stdcell = os.path.join(platform, "verilog", "stdcell")
    kit = [path for family in ("AO", "INVBUF", "OA", "SIMPLE")
           for path in glob.glob(os.path.join(stdcell, f"asap7sc7p5t_{family}_RVT_*.v"))]
    kit.append(os.path.join(stdcell, "empty.v"))
    if len(kit) < 5:
        cannot_run(f"the kit's cell models are missing from {stdcell}")
    # own flop models first, since the kit's are built on UDP tables
    library = module_texts(kit)
    library.update(module_texts([os.path.join(HERE, "cells.v")]))
    own = sorted(glob.glob(os.path.join(ROOT, "sim", "*.sv")) + glob.glob(os.path.join(ROOT, "sim", "*.v")))
    own_modules = module_texts(own)
    models = []
    missing = []
    for cell in sorted(used):
        if cell in own_modules:
            models.append(own_modules[cell])
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(" + "|".join(FLAVOURS) + ")", cell)
        base = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if base in library:
            models.append(re.sub(r"\b" + base + r"\b", cell, library[base], count=1))
        elif match and match.group(1).startswith("ICG") and "ICGx1_ASAP7_75t_L" in own_modules:
            # every size of the clock gate has the function and pins of the smallest, which layout resizes
            source = "ICGx1_ASAP7_75t_L"
            models.append(re.sub(r"\b" + source + r"\b", cell, own_modules[source], count=1))
        else:
            missing.append(cell)
    if missing:
        cannot_run(f"no model for {' '.join(missing)}")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("// generated by tests/scan/run_scan.py from the kit's models, tests/scan/cells.v and sim/\n")
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n\n".join(models) + "\n")
    outputs = {re.match(r"\s*module\s+(\w+)", model).group(1): output_pins(model) for model in models}
    return path, outputs


def output_pins(text):
    pins = set()
    for match in re.finditer(r"\boutput\b\s*(?:reg|logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)", text):
        pins.update(name.strip() for name in match.group(1).split(","))
    return pins - {"input", "output", "inout", "reg", "logic", "wire"}


# keep the cells that can reach a flop's SI, SE or CLK or a scan output; the rest only feeds D pins,
# whose values a shift ignores. A flop whose SE were low would load its D net, now undriven, and so still fail the shift
def prune(netlist, outputs, blocks, work):
    with open(netlist) as handle:
        text = handle.read()
    start = text.index("module ")
    end = text.rindex("endmodule")
    statements = text[start:end].split(";")
    header = []
    cells = []
    for statement in statements:
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(3)))
            cells.append((match.group(1), pins, statement))
        elif statement.strip():
            header.append(statement)
    drivers = {}
    for index, (cell, pins, _) in enumerate(cells):
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()) and net:
                drivers[net] = index
    keep = set()
    pending = [f"scan_out[{index}]" for index in range(CHAINS)]
    # a block stays whole; its scan outputs drive the chain on, and its clock, scan enable and scan inputs are followed
    for index, (cell, _, statement) in enumerate(cells):
        if cell not in blocks:
            continue
        keep.add(index)
        for pin, expression in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", statement):
            nets = [net.strip() for net in expression.strip("{}").split(",") if net.strip()]
            if pin in outputs.get(cell, ()):
                for net in nets:
                    drivers[net] = index
            elif pin in ("clk", "scan_en", "scan_in"):
                pending.extend(nets)
    for index, (cell, pins, _) in enumerate(cells):
        if re.match(r"(SDFH|DFFHQN)x", cell):
            keep.add(index)
            pending.extend(pins.get(pin, "") for pin in ("SI", "SE", "CLK"))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        index = drivers[net]
        cell, pins, _ = cells[index]
        if re.match(r"(SDFH|DFFHQN)x", cell) or cell in blocks:
            continue
        keep.add(index)
        pending.extend(net for pin, net in pins.items() if pin not in outputs.get(cell, ()))
    path = os.path.join(work, "scan_netlist.v")
    with open(path, "w") as handle:
        handle.write(f"// generated by tests/scan/run_scan.py from {netlist}: the cells of the scan path\n")
        handle.write(text[:start])
        handle.write(";".join(header) + ";\n")
        for index in sorted(keep):
            handle.write(cells[index][2].strip() + ";\n")
        handle.write("endmodule\n")
    return path, len(keep), len(cells)


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def write_header(chains, work):
    longest = max(chain["length"] for chain in chains.values())
    lines = ["// generated by tests/scan/run_scan.py from the chain file"]
    lines.append(f"localparam int CHAINS = {CHAINS};")
    lines.append(f"localparam int MAX_LENGTH = {longest};")
    order = [chains[index] for index in range(CHAINS)]
    lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in order) + "};")
    lines.append("localparam int INVERSIONS [CHAINS] = '{" + ", ".join(str(chain["inversions"]) for chain in order) + "};")
    lines.append("localparam bit RING [CHAINS] = '{"
                 + ", ".join("1'b1" if chain["clock"] == "ring_clk" else "1'b0" for chain in order) + "};")
    lines.append("localparam bit OUTPUT_PARITY [CHAINS] = '{"
                 + ", ".join(f"1'b{chain['inversions'] % 2}" for chain in order) + "};")
    domains = [max([chain["length"] for chain in order if (chain["clock"] == "ring_clk") == ring] or [0])
               for ring in (False, True)]
    lines.append("localparam int DOMAIN_LENGTH [2] = '{" + ", ".join(map(str, domains)) + "};")
    parities = []
    for chain in order:
        bits = "".join(str(inversions % 2) for _, inversions in reversed(chain["flops"]))
        parities.append(f"{longest}'b" + bits.rjust(longest, "0"))
    lines.append("localparam bit [MAX_LENGTH-1:0] PARITY [CHAINS] = '{" + ",\n  ".join(parities) + "};")
    lines.append("wire [MAX_LENGTH-1:0] state [CHAINS];")
    for index, chain in enumerate(order):
        for position, (name, _) in enumerate(chain["flops"]):
            path = ".".join(verilog_name(part) for part in name) if isinstance(name, tuple) else verilog_name(name)
            lines.append(f"assign state[{index}][{position}] = dut.{path}.QN;")
        if chain["length"] < longest:
            lines.append(f"assign state[{index}][MAX_LENGTH-1:{chain['length']}] = '0;")
    path = os.path.join(work, "scan_chains.svh")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the scan path")
    parser.add_argument("--block", action="append", default=[], help="CELL=NETLIST:CHAINS of a hardened block")
    args = parser.parse_args()

    blocks = {}
    block_netlists = []
    for item in args.block:
        cell, _, files = item.partition("=")
        netlist, _, chain_file = files.partition(":")
        for path in (netlist, chain_file):
            if not os.path.isfile(path):
                cannot_run(f"no file {path}")
        blocks[cell] = parse_chains(chain_file)
        block_netlists.append(netlist)
    for path in (args.chains, args.netlist):
        if not os.path.isfile(path):
            cannot_run(f"no file {path}")
    os.makedirs(args.work, exist_ok=True)
    with open(args.netlist) as handle:
        instances = {name.replace("\\", ""): cell for cell, name in
                     re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", handle.read(), re.M) if cell in blocks}
    chains = expand_blocks(read_chains(args.chains), blocks, instances, args.chains)
    models, outputs = write_models([args.netlist] + block_netlists, args.platform, args.work)
    for netlist in block_netlists:
        outputs.update({cell: output_pins(text) for cell, text in module_texts([netlist]).items()})
    write_header(chains, args.work)
    netlist = args.netlist
    if not args.full:
        netlist, kept, total = prune(args.netlist, outputs, blocks, args.work)
        print(f"scan shift: {kept} of {total} cells on the scan path")
    print(f"scan shift: {sum(chain['length'] for chain in chains.values())} flops in {CHAINS} chains")

    objects = os.path.join(args.work, "obj")
    build = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_tb",
             "--Mdir", objects, "--x-initial", "unique", "--x-assign", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
             "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-UNDRIVEN", "-fno-dfg",
             # the register file's read and write collision check means nothing while a shift drives its ports at random
             "--no-assert",
             # the generated code runs for a second, so an unoptimized compile is the quicker build
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", f"+incdir+{args.work}",
             os.path.join(HERE, "scan_tb.sv"), models, netlist] + block_netlists
    try:
        result = subprocess.run(build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        cannot_run("no verilator")
    except subprocess.TimeoutExpired:
        cannot_run(f"the build took over {args.timeout} s")
    with open(os.path.join(args.work, "build.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-20:]))
        cannot_run(f"the build failed, see {args.work}/build.log")

    run = [os.path.join(objects, "Vscan_tb"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    try:
        result = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        cannot_run(f"the simulation took over {args.timeout} s")
    with open(os.path.join(args.work, "sim.log"), "w") as handle:
        handle.write(result.stdout)
    verdict = None
    for line in result.stdout.splitlines():
        match = re.match(r"chain (\d+): flop (\d+) ", line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            name = chains[chain]["flops"][position][0]
            line += f" [{'.'.join(name) if isinstance(name, tuple) else name}]"
        print(line)
        if line.startswith("scan shift: PASS"):
            verdict = 0
        elif line.startswith("scan shift: FAIL"):
            verdict = 1
    if verdict is None or result.returncode != 0:
        cannot_run(f"the simulation ended without a verdict (exit {result.returncode})")
    sys.exit(verdict)


if __name__ == "__main__":
    main()
