#!/usr/bin/env python3
"""Feed points of the package bumps on the top's M9 straps, as TOML.

The bumps stand in two rows over the strip, VDD and VSS in a checkerboard.
Each bump is a square pad that lands on every M9 strap of its own rail
beneath it, and each such strap is fed at three points along the pad.
The output is the [power] sources of the top's sign-off set-up.
"""

import argparse

# bump array (um)
# Each row repeats every two bump pitches. The first bump of each net stands
# on a strap of its net, about one bump pitch from the other net's.
BUMP_PITCH_X = 43.2
BUMP_ROWS = (
    (21.5, {"VDD": 7.2, "VSS": 46.8}),
    (64.4, {"VSS": 3.6, "VDD": 50.4}),
)
PAD_SIZE = 16.0
POINT_STEP_Y = 6.0

# M9 straps of the top grid (um): VSS first in each pair, offsets are centres
STRAP_WIDTH = 1.6
STRAP_PITCH = 7.2
STRAP_OFFSET = {"VSS": 3.6, "VDD": 3.6 + 1.6 + 2.0}


def strap_centres(net, die_width):
    centre = STRAP_OFFSET[net]
    while centre + STRAP_WIDTH / 2 <= die_width:
        yield centre
        centre += STRAP_PITCH


def bumps(die_width):
    found = {"VDD": [], "VSS": []}
    for y, firsts in BUMP_ROWS:
        for net, x in firsts.items():
            while x <= die_width:
                found[net].append((x, y))
                x += 2 * BUMP_PITCH_X
    return found


def feed_points(net, bump, die_width):
    x, y = bump
    half = PAD_SIZE / 2
    for centre in strap_centres(net, die_width):
        if abs(centre - x) + STRAP_WIDTH / 2 <= half + 1e-6:
            for offset in (-POINT_STEP_Y, 0.0, POINT_STEP_Y):
                yield (centre, y + offset)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die-width", type=float, required=True, help="die width in um")
    args = parser.parse_args()

    print("# written by scripts/bump_sources.py --die-width %g" % args.die_width)
    for net, centres in sorted(bumps(args.die_width).items()):
        points = [p for bump in centres for p in feed_points(net, bump, args.die_width)]
        if not points:
            raise SystemExit("no feed point for %s" % net)
        rows = []
        for start in range(0, len(points), 6):
            rows.append("  " + ", ".join('["M9", %.1f, %.1f]' % p for p in points[start:start + 6]))
        print("sources.%s = [\n%s]" % (net, ",\n".join(rows)))
        print("# %s: %d bumps, %d feed points" % (net, len(centres), len(points)))


if __name__ == "__main__":
    main()
