#!/usr/bin/env python3
"""Holds gate netlists to the SLVT share and the withdrawn-macro rule."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
WITHDRAWN = "fakeregfile_128x64"


def count_cells(path):
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            counts[master] = counts.get(master, 0) + 1
    return counts


def flavour(master):
    if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM")):
        return None
    return master.rsplit("_", 1)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-slvt-percent", type=float, default=35.0)
    args = parser.parse_args()

    failed = False
    for path in args.netlists:
        try:
            counts = count_cells(path)
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue

        cells = {flavour_name: 0 for flavour_name in ("R", "L", "SL", "SRAM")}
        others = {}
        for master, count in counts.items():
            name = flavour(master)
            if name is None:
                others[master] = count
            else:
                cells[name] += count
        instances = sum(counts.values())
        if instances == 0:
            print(f"FAIL {path}: no cell instances found")
            failed = True
            continue

        slvt = 100.0 * cells["SL"] / instances
        print(f"{path}: {instances} instances, RVT {cells['R']}, LVT {cells['L']}, SLVT {cells['SL']} ({slvt:.1f}%), "
              f"other {sum(others.values())} ({', '.join(sorted(others)) or 'none'})")
        if slvt > args.max_slvt_percent:
            print(f"FAIL {path}: SLVT is {slvt:.1f}% of instances, over {args.max_slvt_percent}%")
            failed = True
        if WITHDRAWN in counts:
            print(f"FAIL {path}: {counts[WITHDRAWN]} instances of the withdrawn {WITHDRAWN}")
            failed = True

    print("netlist targets:", "failed" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
