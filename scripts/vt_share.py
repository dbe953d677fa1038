#!/usr/bin/env python3
"""SLVT share of the standard cells that one level places itself."""

import argparse
import re
import sys

FLAVOURS = ("R", "L", "SL")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class ReadError(Exception):
    pass


def netlist_cells(path, module):
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    found = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule\b", text, re.S | re.M)
    if not found:
        raise ReadError(f"{path}: no module {module}")
    masters = []
    for statement in found.group(1).split(";"):
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) not in KEYWORDS:
            masters.append(instance.group(1))
    return masters


def def_cells(path):
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise ReadError(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", found.group(2), re.M)
    if len(masters) != int(found.group(1)):
        raise ReadError(f"{path}: {len(masters)} components read, {found.group(1)} declared")
    return masters


def count(masters):
    counts = dict.fromkeys(FLAVOURS, 0)
    others = set()
    for master in masters:
        matched = CELL.match(master)
        if not matched:
            others.add(master)
            continue
        if PHYSICAL.match(matched.group(1)):
            continue
        counts[matched.group(2)] += 1
    return counts, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="name printed with the figures")
    parser.add_argument("--netlist", help="final Verilog netlist of the level")
    parser.add_argument("--module", help="module of the level in the netlist")
    parser.add_argument("--def", dest="def_file", help="final DEF of the level, in place of a netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    arguments = parser.parse_args()

    try:
        if arguments.netlist and arguments.module and not arguments.def_file:
            masters = netlist_cells(arguments.netlist, arguments.module)
            source = arguments.netlist
        elif arguments.def_file and not arguments.netlist:
            masters = def_cells(arguments.def_file)
            source = arguments.def_file
        else:
            raise ReadError("give either --netlist with --module, or --def")
        counts, others = count(masters)
        cells = sum(counts.values())
        if cells == 0:
            raise ReadError(f"{source}: no standard cells found")
    except (ReadError, OSError, UnicodeDecodeError) as error:
        print(f"vt_share: cannot measure: {error}", file=sys.stderr)
        return 2

    share = 100.0 * counts["SL"] / cells
    print(f"vt {arguments.level}: {cells} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} "
          f"({share:.1f}%, limit {arguments.limit:g}%); not counted: {', '.join(sorted(others)) or 'none'}")
    if share > arguments.limit:
        print(f"FAIL vt {arguments.level}: SLVT share {share:.1f}% is over {arguments.limit:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
