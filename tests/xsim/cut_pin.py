#!/usr/bin/env python3
# the pin goes to a new net that nothing drives, which the simulation sees as z

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", required=True, help="instance name, without the register suffix")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", default="xsim_cut")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()

    name = re.escape(args.instance)
    instance = re.compile(r"^\s*\w+\s+\\?" + name + r"(\$\S*)?\s*\(.*?\);", re.M | re.S)
    found = [match for match in instance.finditer(text)]
    if len(found) != 1:
        raise SystemExit(f"cut_pin: {len(found)} instances named {args.instance}")
    statement = found[0].group(0)
    pin = re.compile(r"\.(" + re.escape(args.pin) + r")\s*\((\\\S+\s|[^)])*\)")
    if len(pin.findall(statement)) != 1:
        raise SystemExit(f"cut_pin: no single pin {args.pin} on {args.instance}")
    cut = pin.sub(f".{args.pin}({args.net})", statement)

    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
    text = text[:found[0].start()] + cut + text[found[0].end():]
    text = text[:header.end()] + f"\n wire {args.net};" + text[header.end():]
    with open(args.target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
