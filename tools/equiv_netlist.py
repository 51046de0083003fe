#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
STATE_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")


def strip_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("strip: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"strip: no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        found = declaration.search(text)
        if found is None:
            raise SystemExit(f"strip: no output declaration of {port}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(text):
            text = text[:found.start()] + text[found.end():]
        else:
            text = text[:found.start()] + found.group(1) + "wire" + found.group(2) + port + ";" + text[found.end():]
    return text


def tie_pins(text, cell, pin):
    # every instance of the cell gets the pin tied low, as the RTL ties it before layout stitches it
    count = 0
    start = 0
    head = re.compile(r"^\s*" + re.escape(cell) + r"\s+(\\\S+|\w+)\s*\(", re.M)
    while True:
        found = head.search(text, start)
        if found is None:
            break
        end = text.index(";", found.end())
        while text[found.end():end].count(")") != text[found.end():end].count("(") + 1:
            end = text.index(";", end + 1)
        place = text.find("." + pin + "(", found.end(), end)
        if place < 0:
            raise SystemExit(f"strip: {found.group(1)} has no pin {pin}")
        open_at = place + len(pin) + 1
        depth = 0
        for close_at in range(open_at, end):
            depth += {"(": 1, ")": -1}.get(text[close_at], 0)
            if depth == 0:
                break
        width = len(nets_of(text[open_at + 1:close_at]))
        text = text[:open_at + 1] + f"{{{width}{{1'b0}}}}" + text[close_at:]
        start = found.end()
        count += 1
    if not count:
        raise SystemExit(f"strip: no instance of {cell}")
    return text


def split_top(text, separator):
    # escaped names run to the next blank and may hold any character
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net.strip() for net in split_top(expression[1:-1], ",")]
    return [expression] if expression else []


def instances(text):
    body = text[text.index(";", text.index("module")) + 1:]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*$", re.S)
    for statement in split_top(body, ";"):
        found = pattern.match(statement)
        if found is None or found.group(1) in ("wire", "input", "output", "assign"):
            continue
        pins = {}
        for connection in split_top(found.group(3), ","):
            named = pin.match(connection)
            if named:
                pins[named.group(1)] = nets_of(named.group(2))
        yield found.group(1), found.group(2).lstrip("\\"), pins


def cone(nets, drivers):
    gates = set()
    registers = set()
    sources = set()
    frontier = set(nets)
    seen = set()
    while frontier:
        following = set()
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            if net not in drivers:
                sources.add(net)
                continue
            cell, name, pins = drivers[net]
            if STATE_CELLS.match(cell):
                registers.add(name)
                continue
            gates.add(name)
            for pin_name, pin_nets in pins.items():
                if pin_name not in OUTPUT_PINS:
                    following.update(pin_nets)
        frontier = following
    return gates, registers, sources


def pick(text, old, port):
    drivers = {}
    cells = {}
    for cell, name, pins in instances(text):
        cells[name] = (cell, pins)
        for pin_name, nets in pins.items():
            if pin_name in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (cell, name, pins)
    outputs = [net for net in drivers if re.fullmatch(re.escape(port) + r"(\[\d+\])?", net)]
    if not outputs:
        raise SystemExit(f"mutate: no output {port}")

    # a gate between a register loaded from the inputs alone and one that drives the port,
    # so that a difference shows within three clocks whatever state the designs power up in
    _, last, _ = cone(outputs, drivers)
    found = set()
    for register in sorted(last):
        gates, _, _ = cone(cells[register][1].get("D", []), drivers)
        for gate in gates:
            cell, pins = cells[gate]
            if not cell.startswith(old + "_ASAP7_75t_"):
                continue
            inputs = [net for pin_name, nets in pins.items() if pin_name not in OUTPUT_PINS for net in nets]
            _, first, sources = cone(inputs, drivers)
            if sources - {"1'b0", "1'b1"} or not first:
                continue
            if all(not cone(cells[name][1].get("D", []), drivers)[1] for name in first):
                found.add(gate)
    return min(found) if found else None


def mutate(text, name, new):
    instance = re.compile(r"^(\s*)(\w+)(\s+\\?)" + re.escape(name) + r"(\s|\()", re.M)
    found = instance.search(text)
    if found is None:
        raise SystemExit(f"mutate: no instance {name}")
    old = found.group(2)
    cell = new + old[old.index("_ASAP7_75t_"):]
    print(f"mutate: {name} {old} -> {cell}", file=sys.stderr)
    return text[:found.start(2)] + cell + text[found.end(2):]


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)

    strip = sub.add_parser("strip")
    strip.add_argument("--port", action="append", required=True)
    strip.add_argument("--tie", action="append", default=[], help="CELL/PIN, tied low at every instance of the cell")
    strip.add_argument("source")
    strip.add_argument("target")

    swap = sub.add_parser("mutate")
    swap.add_argument("--swap", action="append", required=True, help="CELL:NEW, the first that fits is taken")
    swap.add_argument("--port", required=True, help="output whose registers the gate feeds")
    swap.add_argument("source")
    swap.add_argument("target")

    args = parser.parse_args()
    with open(args.source) as stream:
        text = stream.read()
    if args.command == "strip":
        text = strip_ports(text, args.port)
        for item in args.tie:
            cell, pin = item.split("/")
            text = tie_pins(text, cell, pin)
    else:
        for pair in args.swap:
            old, new = pair.split(":")
            name = pick(text, old, args.port)
            if name is not None:
                text = mutate(text, name, new)
                break
        else:
            raise SystemExit(f"mutate: none of {', '.join(args.swap)} fits between input registers and {args.port}")
    with open(args.target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
