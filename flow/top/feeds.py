#!/usr/bin/env python3
"""Write the feed points of the top's grid into the [power] table of its sign-off configuration.

The chip feeds the top from horizontal M8 straps of its own, through vias onto the top's vertical M7
straps of the same net. A point stands at the middle of every such crossing where the M7 strap runs
the whole width of the M8 strap. The M7 straps are read from the SPECIALNETS of the top's DEF.
"""

import argparse
import re
import sys

# chip M8 straps, in the top's coordinates (the integration notes, section Power)
STRAP_WIDTH = 1.6
STRAP_PITCH = 10.8
STRAP_OFFSET = {"VSS": 2.7, "VDD": 8.1}
LAYER = "M7"


def read_straps(path, net):
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not special:
        raise ValueError(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    body = re.search(rf"^\s*- {net}\b(.*?);\s*$", special.group(1), re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no special net {net}")
    straps = []
    pattern = rf"(?:ROUTED|NEW) {LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
    for width, x1, y1, x2, y2 in re.findall(pattern, body.group(1)):
        if x2 not in ("*", x1):
            continue
        low, high = sorted((int(y1), int(y1 if y2 == "*" else y2)))
        straps.append((int(x1) / scale, low / scale, high / scale, int(width) / scale))
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return straps, height


def feeds(straps, height, net):
    points = []
    y = STRAP_OFFSET[net]
    while y + STRAP_WIDTH / 2 <= height:
        for x, low, high, _ in straps:
            if low <= y - STRAP_WIDTH / 2 and y + STRAP_WIDTH / 2 <= high:
                points.append((round(x, 3), round(y, 3)))
        y += STRAP_PITCH
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the top with its grid")
    parser.add_argument("--update", help="the sign-off configuration whose [power] table is replaced")
    arguments = parser.parse_args()

    lines = ["# chip M8 feed points of the top's M7 straps, written by",
             f"# flow/top/feeds.py --def {arguments.def_file}" + (f" --update {arguments.update}" if arguments.update else ""),
             "[power]"]
    for net in ("VDD", "VSS"):
        try:
            straps, height = read_straps(arguments.def_file, net)
        except (OSError, ValueError) as error:
            print(f"feeds: {error}", file=sys.stderr)
            return 1
        points = feeds(straps, height, net)
        if not points:
            print(f"feeds: no {LAYER} strap of {net} crosses a chip strap", file=sys.stderr)
            return 1
        print(f"feeds: {net} {len(points)} points on {len(straps)} {LAYER} straps", file=sys.stderr)
        lines.append(f"sources.{net} = [" + ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in points) + "]")
    table = "\n".join(lines) + "\n"

    if not arguments.update:
        sys.stdout.write(table)
        return 0
    with open(arguments.update, encoding="utf-8") as stream:
        text = stream.read()
    found = re.search(r"(?:^#[^\n]*\n)*^\[power\]\n(?:(?!\[)[^\n]*\n?)*", text, re.M)
    if not found:
        print(f"feeds: {arguments.update} has no [power] table", file=sys.stderr)
        return 1
    with open(arguments.update, "w", encoding="utf-8") as stream:
        stream.write(text[:found.start()] + table + text[found.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
