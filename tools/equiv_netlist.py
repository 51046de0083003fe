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


# each instance of CELL gets PIN tied low, as many bits as the netlist connects
def tie_low(text, cell, pin):
    instance = re.compile(r"^(\s*" + re.escape(cell) + r"\s+(?:\\\S+|\w+)\s*\()(.*?)(\);)", re.M | re.S)
    tied = 0

    def tie(found):
        nonlocal tied
        connections = split_top(found.group(2), ",")
        for index, connection in enumerate(connections):
            named = re.match(r"^(\s*\." + re.escape(pin) + r"\s*\()(.*)(\)\s*)$", connection, re.S)
            if named:
                width = sum(int(item.split("'")[0]) if re.match(r"\d+'", item) else 1 for item in nets_of(named.group(2)))
                if width == 0:
                    raise SystemExit(f"strip: {cell} pin {pin} is open")
                connections[index] = f"{named.group(1)}{width}'b{'0' * width}{named.group(3)}"
                tied += 1
                break
        else:
            raise SystemExit(f"strip: an instance of {cell} has no pin {pin}")
        return found.group(1) + ",".join(connections) + found.group(3)

    text = instance.sub(tie, text)
    if tied == 0:
        raise SystemExit(f"strip: no instance of {cell}")
    print(f"strip: {pin} tied low on {tied} instances of {cell}", file=sys.stderr)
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


def pick(text, old, port, register):
    drivers = {}
    cells = {}
    for cell, name, pins in instances(text):
        cells[name] = (cell, pins)
        for pin_name, nets in pins.items():
            if pin_name in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (cell, name, pins)

    # a gate between a register loaded from the inputs alone and one that drives the port, so that a difference
    # shows within three clocks whatever state the designs power up in; or one between such registers and the
    # register named, from which a difference takes the register's own path to the outputs
    if register:
        if register not in cells:
            raise SystemExit(f"mutate: no register {register}")
        last = {register}
    else:
        outputs = [net for net in drivers if re.fullmatch(re.escape(port) + r"(\[\d+\])?", net)]
        if not outputs:
            raise SystemExit(f"mutate: no output {port}")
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
    strip.add_argument("--tie", action="append", default=[], metavar="CELL:PIN", help="a pin of every instance tied low")
    strip.add_argument("source")
    strip.add_argument("target")

    swap = sub.add_parser("mutate")
    swap.add_argument("--swap", action="append", required=True, help="CELL:NEW, the first that fits is taken")
    target = swap.add_mutually_exclusive_group(required=True)
    target.add_argument("--port", help="output whose registers the gate feeds")
    target.add_argument("--register", help="register whose input the gate feeds")
    swap.add_argument("source")
    swap.add_argument("target")

    args = parser.parse_args()
    with open(args.source) as stream:
        text = stream.read()
    if args.command == "strip":
        text = strip_ports(text, args.port)
        for item in args.tie:
            cell, _, pin = item.partition(":")
            text = tie_low(text, cell, pin)
    else:
        for pair in args.swap:
            old, new = pair.split(":")
            name = pick(text, old, args.port, args.register)
            if name is not None:
                text = mutate(text, name, new)
                break
        else:
            raise SystemExit(f"mutate: none of {', '.join(args.swap)} fits between input registers and "
                             f"{args.port or args.register}")
    with open(args.target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
