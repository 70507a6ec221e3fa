#!/usr/bin/env python3
"""Feed points of the package bumps on the top's M9 straps, as TOML.

The bumps stand in two rows over the strip, VDD and VSS in a checkerboard.
Each bump is a square pad that lands on every M9 strap of its own rail
beneath it, and each such strap is fed at three points along the pad.
The output is the [power] sources of the top's sign-off set-up.
"""

import argparse

# bump array (um)
# Each row repeats every two bump pitches, VDD and VSS in a checkerboard.
# These are the bumps' nominal places; each bump lands on the nearest M9
# strap of its net.
BUMP_PITCH_X = 43.2
BUMP_ROWS = (
    (21.5, {"VDD": 7.2, "VSS": 47.2}),
    (64.4, {"VSS": 4.0, "VDD": 50.4}),
)
PAD_SIZE = 16.0
POINT_STEP_Y = 6.0


def strap_centres(net, die_width, grid):
    centre = grid["offset"] + (0.0 if net == "VSS" else grid["width"] + grid["spacing"])
    while centre + grid["width"] / 2 <= die_width:
        yield centre
        centre += grid["pitch"]


def bumps(die_width, grid):
    found = {"VDD": [], "VSS": []}
    for y, firsts in BUMP_ROWS:
        for net, x in firsts.items():
            centres = list(strap_centres(net, die_width, grid))
            while x <= die_width:
                found[net].append((min(centres, key=lambda c: abs(c - x)), y))
                x += 2 * BUMP_PITCH_X
    return found


def feed_points(net, bump, die_width, grid):
    x, y = bump
    half = PAD_SIZE / 2
    for centre in strap_centres(net, die_width, grid):
        if abs(centre - x) + grid["width"] / 2 <= half + 1e-6:
            for offset in (-POINT_STEP_Y, 0.0, POINT_STEP_Y):
                yield (centre, y + offset)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die-width", type=float, required=True, help="die width in um")
    parser.add_argument("--m9", required=True, metavar="WIDTH,SPACING,PITCH,OFFSET",
                        help="the top grid's M9 straps in um: VSS first, offset to its centre")
    args = parser.parse_args()
    grid = dict(zip(("width", "spacing", "pitch", "offset"), map(float, args.m9.split(","))))

    print("# written by scripts/bump_sources.py --die-width %g --m9 %s" % (args.die_width, args.m9))
    for net, centres in sorted(bumps(args.die_width, grid).items()):
        points = [p for bump in centres for p in feed_points(net, bump, args.die_width, grid)]
        if not points:
            raise SystemExit("no feed point for %s" % net)
        rows = []
        for start in range(0, len(points), 6):
            rows.append("  " + ", ".join('["M9", %.1f, %.1f]' % p for p in points[start:start + 6]))
        print("sources.%s = [\n%s]" % (net, ",\n".join(rows)))
        print("# %s: %d bumps, %d feed points" % (net, len(centres), len(points)))


if __name__ == "__main__":
    main()
