#!/usr/bin/env python3
"""Writes the [frozen] table of an ECO's sign-off set-up from its change record.

The released gates that the ECO swept are the only start cells that may be
missing from its layout, so each is listed by name as an exception to the
placement rule.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", help="the ECO stage's change record (eco.changes.rpt)")
    parser.add_argument("--start", required=True, help="the released routed layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    swept = []
    with open(args.changes) as record:
        for line in record:
            words = line.split()
            if len(words) == 2 and words[0] == "removed":
                swept.append(words[1])
    if not swept:
        sys.exit(f"{args.changes}: no swept cell listed")

    lines = [
        f"# Written by scripts/eco_frozen_table.py from {args.changes}; do not edit.",
        "# The ECO edits the released routed top. Every released cell keeps its",
        "# place but the gates of the old read multiplexer that the ECO sweeps.",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]',
        'reason = "the listed cells are the released gates of the old register read multiplexer, which the new cones replace; the ECO sweeps each of them once it drives nothing"',
        "except = [",
    ]
    for start in range(0, len(swept), 8):
        lines.append("  " + ", ".join(f'"{name}"' for name in swept[start:start + 8]) + ",")
    lines.append("]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(swept)} swept cells listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
