#!/usr/bin/env python3
"""Picture of where the repeaters and hold cells of a layout sit, by bins, with its macros outlined."""

import argparse
import csv
import struct
import sys
import zlib

import numpy

from cell_split import read_def, read_lefs, classify

PANELS = ("repeaters", "hold cells")
GAP = 12


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def outline(image, left, bottom, right, top, colour, height):
    """A rectangle in um-scaled pixels, y counted from the bottom of the panel."""
    rows = image.shape[0]
    top_row = max(0, min(rows - 1, height - 1 - top))
    bottom_row = max(0, min(rows - 1, height - 1 - bottom))
    image[top_row:bottom_row + 1, left] = colour
    image[top_row:bottom_row + 1, right] = colour
    image[top_row, left:right + 1] = colour
    image[bottom_row, left:right + 1] = colour


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--cells", required=True, help="the repeater census's cell table of this layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--bin", type=float, default=4.0, help="bin side in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels a bin")
    parser.add_argument("--full", type=float, default=0.25, help="share of a bin's area drawn darkest")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        layout = read_def(arguments.layout, nets=False)
        if layout.die is None:
            raise ValueError(f"{arguments.layout}: no DIEAREA")
        with open(arguments.cells, newline="") as stream:
            cells = list(csv.DictReader(stream, delimiter="\t"))
        if not cells:
            raise ValueError(f"{arguments.cells}: no cells")
    except (OSError, ValueError) as error:
        print(f"cell density: {error}")
        return 1

    units = layout.units
    die = [value / units for value in layout.die]
    columns = int((die[2] - die[0]) / arguments.bin) + 1
    rows = int((die[3] - die[1]) / arguments.bin) + 1
    bins = {panel: numpy.zeros((rows, columns)) for panel in PANELS}
    for cell in cells:
        if cell["row"] not in bins:
            print(f"cell density: {cell['instance']} is of the row {cell['row']}, not a repeater or hold cell")
            return 1
        if cell["instance"] not in layout.components:
            print(f"cell density: {cell['instance']} is not in {arguments.layout}")
            return 1
        column = int((float(cell["x"]) - die[0]) / arguments.bin)
        row = int((float(cell["y"]) - die[1]) / arguments.bin)
        if not (0 <= column < columns and 0 <= row < rows):
            print(f"cell density: {cell['instance']} lies outside the die")
            return 1
        bins[cell["row"]][row, column] += float(cell["area"])

    scale = arguments.scale
    height = rows * scale
    width = columns * scale
    image = numpy.full((height, 2 * width + GAP, 3), 255, dtype=numpy.uint8)
    for index, panel in enumerate(PANELS):
        share = numpy.clip(bins[panel] / (arguments.bin ** 2) / arguments.full, 0.0, 1.0)
        # white to dark red as the bin fills, north up
        shade = numpy.repeat(numpy.repeat(share[::-1], scale, axis=0), scale, axis=1)
        offset = index * (width + GAP)
        image[:, offset:offset + width, 0] = (255 - 115 * shade).astype(numpy.uint8)
        image[:, offset:offset + width, 1] = (255 - 255 * shade).astype(numpy.uint8)
        image[:, offset:offset + width, 2] = (255 - 255 * shade).astype(numpy.uint8)

        pixel = lambda value, origin: int(round((value - origin) / arguments.bin * scale))
        outline(image, offset, 0, offset + width - 1, height - 1, (0, 0, 0), height)
        for name, master in layout.components.items():
            kind = classify(name, master, set(), set(arguments.partition))
            if kind not in ("macros", "partitions") or name not in layout.places:
                continue
            x, y, orient = layout.places[name]
            size_x, size_y = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            colour = (0, 70, 200) if kind == "macros" else (0, 140, 60)
            outline(image, offset + pixel(x / units, die[0]), pixel(y / units, die[1]),
                    offset + min(width - 1, pixel(x / units + size_x, die[0])), pixel(y / units + size_y, die[1]),
                    colour, height)
    write_png(arguments.out, image)
    for panel in PANELS:
        print(f"{arguments.out}: {panel}, most in a {arguments.bin:g} um bin {bins[panel].max():.2f} um2 "
              f"({100 * bins[panel].max() / arguments.bin ** 2:.1f}% of it), darkest from {100 * arguments.full:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
