#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires.

eqcheck compares every output of the reference, so outputs that the layout
rewires (scan chains) are taken off both sides.
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST COPY PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        text, count = re.subn(
            rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
            rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
