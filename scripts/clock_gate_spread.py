#!/usr/bin/env python3
"""Distance of each clock gate to the registers that it clocks, in placed DEFs."""

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_split import read_def, read_lefs  # noqa: E402

GATE_PREFIX = "ICG"
GATE_OUTPUT = "GCLK"
REGISTER_CLOCK_PINS = {"CLK", "clk"}
TREE_PREFIXES = ("BUF", "INV", "HB")


def centre(layout, masters, name):
    if name not in layout.places:
        raise ValueError(f"{name} is not placed")
    x, y, orient = layout.places[name]
    width, height = masters[layout.components[name]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def gate_loads(layout):
    """Registers behind each gate, through the tree's buffers, and the gate's own loads."""
    driven = {}
    for net, record in layout.nets.items():
        for inst, pin in record["pins"]:
            if inst != "PIN" and pin in ("Y", GATE_OUTPUT):
                driven[inst] = net
    loads = {}
    for gate, master in layout.components.items():
        if not master.startswith(GATE_PREFIX):
            continue
        if gate not in driven:
            raise ValueError(f"clock gate {gate} drives no net")
        first = [inst for inst, pin in layout.nets[driven[gate]]["pins"] if inst not in ("PIN", gate)]
        registers = []
        pending = [driven[gate]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in layout.nets[net]["pins"]:
                if inst in ("PIN", gate) or pin in ("Y", GATE_OUTPUT):
                    continue
                if pin in REGISTER_CLOCK_PINS:
                    registers.append(inst)
                elif layout.components[inst].startswith(TREE_PREFIXES) and inst in driven:
                    pending.append(driven[inst])
                else:
                    raise ValueError(f"clock gate {gate} reaches {inst}/{pin}, neither a register nor a buffer")
        if not registers:
            raise ValueError(f"clock gate {gate} clocks no register")
        loads[gate] = (first, registers)
    if not loads:
        raise ValueError("no clock gates in the layout")
    return loads


def measure(layout, masters):
    rows = []
    for gate, (first, registers) in sorted(gate_loads(layout).items()):
        gate_x, gate_y = centre(layout, masters, gate)
        points = [centre(layout, masters, name) for name in registers]
        mean_x = statistics.fmean(x for x, _ in points)
        mean_y = statistics.fmean(y for _, y in points)
        spread = statistics.fmean(abs(x - mean_x) + abs(y - mean_y) for x, y in points)
        to_centroid = abs(gate_x - mean_x) + abs(gate_y - mean_y)
        to_first = statistics.fmean(abs(gate_x - x) + abs(gate_y - y)
                                    for x, y in (centre(layout, masters, name) for name in first))
        rows.append((gate, len(registers), to_centroid, spread, to_first))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layouts", nargs="+", required=True, metavar="LABEL=DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()
    try:
        masters = read_lefs(arguments.lef)
        print("| layout | gates | registers | to centroid, median / mean / most um | register spread, mean um "
              "| to first loads, mean um |")
        print("| --- | --- | --- | --- | --- | --- |")
        worst = {}
        for entry in arguments.layouts:
            label, separator, path = entry.partition("=")
            if not separator:
                raise ValueError(f"{entry} is not LABEL=DEF")
            rows = measure(read_def(path), masters)
            distances = [row[2] for row in rows]
            print(f"| {label} | {len(rows)} | {sum(row[1] for row in rows)} | "
                  f"{statistics.median(distances):.1f} / {statistics.fmean(distances):.1f} / {max(distances):.1f} | "
                  f"{statistics.fmean(row[3] for row in rows):.1f} | {statistics.fmean(row[4] for row in rows):.1f} |")
            worst[label] = sorted(rows, key=lambda row: -row[2])[:arguments.worst]
        for label, rows in worst.items():
            print(f"\n{label}, farthest gates:")
            for gate, count, to_centroid, spread, _ in rows:
                print(f"  {gate}: {count} registers, {to_centroid:.1f} um from their centroid, spread {spread:.1f} um")
    except (OSError, ValueError, KeyError) as error:
        print(f"clock gate spread: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
