"""Stream a routed DEF to GDS, with the kit's cell layouts merged in.

Run by KLayout's Python. The cells are kept as instances of the kit's own
layouts.
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-boxes", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    # cells come from their GDS, not from their LEF abstracts
    config.macro_resolution_mode = 1
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds: no cell {arguments.top} in {arguments.def_file}", file=sys.stderr)
        return 1

    for path in arguments.gds:
        layout.read(path)

    # A macro without a layout stays an empty cell, so that sign-off takes it as
    # a black box drawn by its LEF pins, not as a layout of the DEF reader's pins.
    for name in arguments.black_boxes:
        cell = layout.cell(name)
        if cell is not None:
            cell.clear()

    children = [layout.cell(index) for index in top.each_child_cell()]
    empty = sorted(cell.name for cell in children if cell.is_empty() or cell.is_ghost_cell())
    missing = [name for name in empty if name not in arguments.black_boxes]
    if missing:
        print(f"gds: no layout for {len(missing)} cells, such as {missing[0]}", file=sys.stderr)
        return 1

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    # no time stamps, so that the same DEF streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    print(f"gds: wrote {arguments.out}; cells without a layout: {', '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
