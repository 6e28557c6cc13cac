#!/usr/bin/env python3
"""Supply feed points of the top for sign-off's drop analysis.

Each rail has a bump every 50 um in x and y, centred on one of its M9
straps, and a bump's pad lies on 16 um of that strap. The pad is stood for
by five feed points along the strap. The straps follow flow/top_grid.tcl:
1.6 um wide, 1 um apart, a pair every 10 um, so that every fifth strap of
a rail carries a column of bumps. The grid draws the VSS strap of
each pair first, centred on x = 10 um, and the straps stop about 6 um
short of the die's south edge and 4 um short of its north edge, so the
bump rows start 18 um up and every point keeps inside that span.
"""

import argparse

STRAP_WIDTH = 1.6
STRAP_SPACING = 1.0
STRAP_OFFSET = 10.0
STRAP_START = 6.0
STRAP_END_MARGIN = 4.0
FIRST_ROW = 18.0
BUMP_PITCH = 50.0
PAD = 16.0
POINTS = 5


def feed_points(net_index, width, height):
    x = STRAP_OFFSET + net_index * (STRAP_WIDTH + STRAP_SPACING)
    points = []
    while x < width:
        y = FIRST_ROW
        while y + PAD / 2 <= height - STRAP_END_MARGIN:
            for step in range(POINTS):
                points.append((x, y - PAD / 2 + step * PAD / (POINTS - 1)))
            y += BUMP_PITCH
        x += BUMP_PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    args = parser.parse_args()
    for index, net in enumerate(("VSS", "VDD")):
        points = feed_points(index, args.width, args.height)
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"power.sources.{net} = [{body}]")


if __name__ == "__main__":
    main()
