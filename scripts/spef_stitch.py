#!/usr/bin/env python3
# usage: spef_stitch.py --top TOP.spef --block INSTANCE=BLOCK.spef ... [--require PORT ...] -o OUT.spef
# Writes the parasitics of each block instance for a session that links the levels flat: every net of the block under
# the instance's path, and each of the block's port nets joined at the pin to the top's net that reaches it. The
# timer takes one network a net, the driver's, so without the join the block's wire from its pin would be left out.
# Read after the top's own SPEF, whose nets at the block pins this file replaces. Coupling capacitance is written as
# capacitance to ground, as the timer reads it by default. A port named by --require must meet a net of the top.

import argparse
import re
import sys

# header lines in the order that the format gives them
HEADER = ("*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SAME = ("*DIVIDER", "*DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
INDEX = re.compile(r"^\*(\d+)(:.*)?$")
# the pins where the top's net meets the blocks' nets, and the nodes of each block's part, numbered above the top's
JOIN_BASE = 9000000
BLOCK_NODE_STEP = 10000000


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}

    def resolve(self, token):
        found = INDEX.match(token)
        if found and found.group(2) is None:
            if int(found.group(1)) not in self.names:
                raise Unreadable(f"{self.path}: {token} is not in the name map")
            return self.names[int(found.group(1))]
        return token

    def node(self, token):
        owner, delimiter, rest = token.rpartition(":")
        if not delimiter:
            return self.resolve(token), None
        return self.resolve(owner), rest

    # header and name map as they come, then each net as (name token, total, lines of words)
    def nets(self):
        with open(self.path) as stream:
            section = "header"
            net = None
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "*D_NET":
                    if len(words) != 3:
                        raise Unreadable(f"{self.path}:{number}: unparsed line {line.strip()}")
                    section = "net"
                    net = (words[1], float(words[2]), [])
                elif section == "net":
                    if words[0] == "*END":
                        yield net
                        net = None
                        section = "between"
                    else:
                        net[2].append(words)
                elif words[0] == "*NAME_MAP":
                    section = "names"
                elif words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif section == "names":
                    if len(words) != 2 or not INDEX.match(words[0]):
                        raise Unreadable(f"{self.path}:{number}: unparsed name map line {line.strip()}")
                    self.names[int(words[0][1:])] = words[1]
                elif section == "header" and words[0] in HEADER:
                    self.header[words[0]] = line.strip()[len(words[0]):].strip()
        if net is not None:
            raise Unreadable(f"{self.path}: the last net has no *END")


def sections(lines):
    parts = {}
    current = None
    for words in lines:
        if words[0] in ("*CONN", "*CAP", "*RES"):
            current = words[0]
            parts[current] = []
        elif current is None:
            raise Unreadable(f"unparsed net line {' '.join(words)}")
        else:
            parts[current].append(words)
    return parts


def ports_of(lines):
    return [words[1] for words in sections(lines).get("*CONN", []) if words[0] == "*P"]


# one net's sections with each node passed through NODE, coupling written to ground on the net's own node
def net_lines(parts, node, skip):
    conn = [" ".join([words[0], node(words[1])] + words[2:]) for words in parts.get("*CONN", []) if not skip(words)]
    caps = [f"{node(words[1])} {words[-1]}" for words in parts.get("*CAP", [])]
    resistors = [f"{node(words[1])} {node(words[2])} {words[3]}" for words in parts.get("*RES", [])]
    return conn, caps, resistors


# a node of the block's net of PORT as the joined net names it: the port at the join, the net's own nodes numbered
# in a range of the join's own, and pins under the instance's path
def block_node(spef, path, port, inner_name, instance, name, join, number):
    own = spef.resolve(inner_name)

    def node(token):
        owner, rest = spef.node(token)
        if rest is None:
            if owner != port:
                raise SystemExit(f"spef_stitch: {path}: node {token} in the net of {port}")
            return join
        if owner == own:
            return f"{name}:{BLOCK_NODE_STEP * (number + 1) + int(rest)}"
        return f"{instance}/{owner}:{rest}"

    return node


def write_net(out, name, total, conn, caps, resistors):
    out.write(f"*D_NET {name} {total:g}\n*CONN\n")
    out.writelines(f"{line}\n" for line in conn)
    out.write("*CAP\n")
    out.writelines(f"{count} {line}\n" for count, line in enumerate(caps, 1))
    out.write("*RES\n")
    out.writelines(f"{count} {line}\n" for count, line in enumerate(resistors, 1))
    out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", required=True, metavar="INSTANCE=SPEF")
    parser.add_argument("--require", action="append", default=[], metavar="PORT")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # instances as the format spells them, with the brackets of a generate loop escaped
    instances = {}
    for item in args.block:
        instance, _, path = item.rpartition("=")
        if not instance or not path:
            raise SystemExit(f"spef_stitch: --block {item}: INSTANCE=SPEF is needed")
        instances[plain(instance)] = (re.sub(r"([\[\]])", r"\\\1", plain(instance)), path)

    try:
        # each block's port nets and name map, read once a file
        blocks = {}
        for _, path in instances.values():
            if path in blocks:
                continue
            spef = Spef(path)
            port_nets = {}
            for name, total, lines in spef.nets():
                for port in ports_of(lines):
                    port_nets[port] = (name, total, lines)
            if not port_nets:
                raise Unreadable(f"{path}: no port nets")
            blocks[path] = (spef, port_nets)

        # the top's net at each block pin
        top = Spef(args.top)
        outer = {}
        for name, total, lines in top.nets():
            for words in sections(lines).get("*CONN", []):
                if words[0] == "*I":
                    owner, pin = top.node(words[1])
                    if plain(owner) in instances and pin in blocks[instances[plain(owner)][1]][1]:
                        outer[(plain(owner), pin)] = (top.resolve(name), total, lines, words[1])
        for key, (instance, path) in instances.items():
            spef = blocks[path][0]
            for header in SAME:
                if spef.header.get(header) != top.header.get(header):
                    raise Unreadable(f"{path}: {header} {spef.header.get(header)}, the top has {top.header.get(header)}")
            for port in args.require:
                if port not in blocks[path][1]:
                    raise Unreadable(f"{path}: no net of the port {port}")
                if (key, port) not in outer:
                    raise Unreadable(f"{args.top}: no net reaches {instance}:{port}")
    except (OSError, Unreadable) as error:
        print(f"spef_stitch: {error}", file=sys.stderr)
        sys.exit(2)

    step = max(max(spef.names, default=0) for spef, _ in blocks.values()) + 1
    with open(args.output, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n')
        out.write(f"*DESIGN {top.header.get('*DESIGN', '')}\n")
        out.write('*DATE ""\n*VENDOR ""\n*PROGRAM "spef_stitch.py"\n*VERSION ""\n')
        out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        out.writelines(f"{key} {top.header[key]}\n" for key in HEADER[1:] if key in top.header)

        # each instance's names under its path, at an offset of its own
        out.write("\n*NAME_MAP\n")
        for number, (instance, path) in enumerate(instances.values()):
            for index, name in sorted(blocks[path][0].names.items()):
                out.write(f"*{index + number * step} {instance}/{name}\n")
        out.write("\n")

        # each of the top's nets at the block pins once, with every block net that it reaches joined to it
        by_net = {}
        for (key, port), (name, total, lines, pin_token) in outer.items():
            by_net.setdefault(name, (total, lines, []))[2].append((key, port, pin_token))
        joined = {key: 0 for key in instances}
        for name, (total, lines, pins) in sorted(by_net.items()):
            joins = {}
            inner_parts = []
            for number, (key, port, pin_token) in enumerate(sorted(pins, key=lambda pin: pin[:2])):
                instance, path = instances[key]
                spef, port_nets = blocks[path]
                inner_name, inner_total, inner_lines = port_nets[port]
                joins[pin_token] = f"{name}:{JOIN_BASE + number}"
                node = block_node(spef, path, port, inner_name, instance, name, joins[pin_token], number)
                inner_parts.append((inner_total, net_lines(sections(inner_lines), node, lambda words: words[0] == "*P")))
                out.write(f"// joined at {instance}:{port}, node {joins[pin_token]}\n")
                joined[key] += 1

            def top_node(token):
                if token in joins:
                    return joins[token]
                owner, rest = top.node(token)
                return owner if rest is None else f"{owner}:{rest}"

            conn, caps, resistors = net_lines(sections(lines), top_node, lambda words: words[1] in joins)
            for inner_total, (inner_conn, inner_caps, inner_resistors) in inner_parts:
                total += inner_total
                conn += inner_conn
                caps += inner_caps
                resistors += inner_resistors
            write_net(out, name, total, conn, caps, resistors)

        for number, (key, (instance, path)) in enumerate(instances.items()):
            spef, port_nets = blocks[path]
            offset = number * step

            def moved(token):
                found = INDEX.match(token)
                if found:
                    return f"*{int(found.group(1)) + offset}{found.group(2) or ''}"
                return f"{instance}/{token}"

            # a port that no net of the top reaches keeps the block's net alone, its pin an inner node
            open_ports = sorted(port for port in port_nets if (key, port) not in outer)
            for port in open_ports:
                inner_name, inner_total, inner_lines = port_nets[port]
                alone = moved(inner_name)

                def alone_node(token):
                    return f"{alone}:{JOIN_BASE}" if token == port else moved(token)

                write_net(out, alone, inner_total,
                          *net_lines(sections(inner_lines), alone_node, lambda words: words[0] == "*P"))

            inside = 0
            for name, total, lines in spef.nets():
                if ports_of(lines):
                    continue
                write_net(out, moved(name), total, *net_lines(sections(lines), moved, lambda words: False))
                inside += 1
            print(f"spef_stitch: {instance}: {joined[key]} port nets joined to the top's, {inside} nets inside"
                  + (f", {len(open_ports)} ports that no net of the top reaches ({', '.join(open_ports[:4])})"
                     if open_ports else ""))


if __name__ == "__main__":
    main()
