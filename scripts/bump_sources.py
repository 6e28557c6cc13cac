#!/usr/bin/env python3
"""Supply feed points of the top for sign-off's drop analysis.

Each rail has a bump every 50 um in x and y, centred on one of its M9
straps, and a bump's pad lies on 16 um of that strap. The pad is stood for
by five feed points along the strap. The straps follow flow/top_grid.tcl:
1.6 um wide, 1 um apart, the VDD strap of each pair first, every 50 um from
x = 10 um.
"""

import argparse

STRAP_WIDTH = 1.6
STRAP_SPACING = 1.0
STRAP_PITCH = 50.0
STRAP_OFFSET = 10.0
BUMP_PITCH = 50.0
PAD = 16.0
POINTS = 5


def feed_points(net_index, width, height):
    x = STRAP_OFFSET + net_index * (STRAP_WIDTH + STRAP_SPACING) + STRAP_WIDTH / 2
    points = []
    while x < width:
        y = BUMP_PITCH / 2 - (height % BUMP_PITCH) / 2 if height % BUMP_PITCH else BUMP_PITCH / 2
        while y < height:
            for step in range(POINTS):
                offset = -PAD / 2 + step * PAD / (POINTS - 1)
                if 0 <= y + offset <= height:
                    points.append((x, y + offset))
            y += BUMP_PITCH
        x += STRAP_PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    args = parser.parse_args()
    for index, net in enumerate(("VDD", "VSS")):
        points = feed_points(index, args.width, args.height)
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"power.sources.{net} = [{body}]")


if __name__ == "__main__":
    main()
