#!/usr/bin/env python3
"""Print the bump feed points of the top's grid as the [power] table of its sign-off configuration.

Bumps stand on a 30 um array, VDD and VSS in a checkerboard. Each feeds every M9 strap of its own net
under its 16 um pad at three points, 6 um apart along the strap and kept on the strap's length, which
ends at the last M8 strap of its net. The strap places are read from the M8 and M9 lines of the grid
script, so the points move with the grid.
"""

import argparse
import re
import sys

PITCH = 30.0
FIRST = 15.0
POINTS = (-6.0, 0.0, 6.0)
PAD = 16.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True, help="the grid script with the M9 straps")
    parser.add_argument("--die", type=float, required=True, help="side of the square die in um")
    arguments = parser.parse_args()
    with open(arguments.grid, encoding="utf-8") as stream:
        text = stream.read()
    straps = {}
    for layer in ("M8", "M9"):
        found = re.search(rf"add_pdn_stripe -grid \S+ -layer {layer} -width ([\d.]+) -spacing ([\d.]+) -pitch ([\d.]+) -offset ([\d.]+)", text)
        if not found:
            print(f"bumps: no {layer} straps in the grid script", file=sys.stderr)
            return 1
        straps[layer] = tuple(float(value) for value in found.groups())
    width, spacing, pitch, offset = straps["M9"]

    # pdngen starts with the ground strap; the offset and positions are strap centres
    first = {"VSS": offset, "VDD": offset + width + spacing}
    across_width, across_spacing, across_pitch, across_offset = straps["M8"]
    span = {}
    for net, start in (("VSS", across_offset), ("VDD", across_offset + across_width + across_spacing)):
        last = start + across_pitch * int((arguments.die - across_width / 2 - start) // across_pitch)
        span[net] = (start - across_width / 2, last + across_width / 2)
    sources = {"VDD": [], "VSS": []}
    count = int((arguments.die - FIRST) // PITCH) + 1
    for row in range(count):
        for column in range(count):
            x = FIRST + column * PITCH
            y = FIRST + row * PITCH
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            straps = [first[net] + step * pitch for step in range(int(arguments.die // pitch) + 1)]
            under = [strap for strap in straps if abs(strap - x) <= PAD / 2 and strap < arguments.die]
            if not under:
                print(f"bumps: no {net} strap under the bump at ({x}, {y})", file=sys.stderr)
                return 1
            low, high = span[net]
            points = sorted({min(max(y + step, low), high) for step in POINTS})
            sources[net] += [(round(strap, 3), round(point, 3)) for strap in under for point in points]
    print("[power]")
    for net, points in sources.items():
        rows = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
        print(f"sources.{net} = [{rows}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
