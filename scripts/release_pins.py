#!/usr/bin/env python3
"""Signal pins of a routed DEF as a table that a floorplan can place again."""

import argparse
import re
import sys


def fail(message):
    print(f"release_pins: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not units or not section:
        fail(f"{path} has no units or no PINS section")
    rows = []
    entries = re.split(r"\n\s*- ", section.group(2))[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{path} announces {section.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place or place.group(4) != "N":
            fail(f"pin {name} in {path} is not one shape placed north")
        rows.append([name, *shapes[0], *place.groups()[:3]])
    return units.group(1), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF whose pins are kept")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()
    units, rows = read_pins(args.def_file)
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/release_pins.py from {args.def_file}; do not edit.\n")
        out.write(f"# units {units}\n")
        out.write("# pin layer x0 y0 x1 y1 status x y (shape relative to the place, database units)\n")
        for row in rows:
            out.write(" ".join(row) + "\n")
    print(f"release_pins: {len(rows)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
