#!/usr/bin/env python3
"""Clock skew, insertion delay and trunk layers across both levels."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

REGISTER_CLOCK_PINS = {"CLK"}
SRAM_CLOCK_PINS = {"clk"}


class ReadError(Exception):
    pass


def read_latencies(path):
    clocks = {}
    with open(path, encoding="utf-8", newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        if next(rows, None) != ["clock", "register", "early_ps", "late_ps"]:
            raise ReadError(f"{path}: not a latency table")
        for row in rows:
            if len(row) != 4:
                raise ReadError(f"{path}: unreadable line {row}")
            try:
                early, late = float(row[2]), float(row[3])
            except ValueError:
                raise ReadError(f"{path}: {row[1]} has no latency") from None
            clocks.setdefault(row[0], []).append((row[1], early, late))
    if not clocks:
        raise ReadError(f"{path}: no registers")
    return clocks


def latency(arguments):
    faults = 0
    for path in arguments.tables:
        corner = re.sub(r"^func_|\.latency$", "", os.path.basename(path))
        for clock, registers in sorted(read_latencies(path).items()):
            # each register's latency is taken midway between its early and
            # late arrival, as the sign-off command takes it for one level
            middle = [(name, (early + late) / 2) for name, early, late in registers]
            earliest = min(middle, key=lambda register: register[1])
            latest = max(middle, key=lambda register: register[1])
            insertion = latest[1]
            skew = latest[1] - earliest[1]
            spread = max(late for _, _, late in registers) - min(early for _, early, _ in registers)
            print(f"clock {corner} {clock}: {len(registers)} registers, insertion {insertion:.1f} ps "
                  f"(limit {arguments.insertion:g}), skew {skew:.1f} ps (limit {arguments.skew:g}), "
                  f"{spread:.1f} ps from earliest early to latest late; latest {latest[0]}, earliest {earliest[0]}")
            if insertion > arguments.insertion:
                print(f"FAIL clock {corner} {clock}: insertion delay {insertion:.1f} ps")
                faults += 1
            if skew > arguments.skew:
                print(f"FAIL clock {corner} {clock}: skew {skew:.1f} ps")
                faults += 1
    return 1 if faults else 0


def trunk(arguments):
    from check_floorplan import CheckError, Def

    try:
        design = Def(arguments.def_file)
    except CheckError as error:
        raise ReadError(str(error)) from None
    total = 0.0
    on_trunk = 0.0
    leaves = 0
    for net, lengths in design.clock_wires.items():
        connections = design.nets[net][0]
        leaf = False
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design.components[instance][0]
            # a clock gate is a sink of the tree above it, as a register is
            register = pin in REGISTER_CLOCK_PINS and master.startswith(("SDF", "DFF", "ICG"))
            sram = pin in SRAM_CLOCK_PINS and master.startswith("fakeram")
            if register or sram:
                leaf = True
                break
        if leaf:
            leaves += 1
            continue
        total += sum(lengths.values())
        on_trunk += sum(length for layer, length in lengths.items() if layer in arguments.layers)
    if total == 0:
        raise ReadError(f"{arguments.def_file}: no routed non-leaf clock wire")
    share = 100.0 * on_trunk / total
    print(f"trunk {arguments.level}: {total:.0f} um of non-leaf clock wire, {share:.1f}% on "
          f"{' and '.join(arguments.layers)} (at least {arguments.share:g}%); {leaves} leaf nets left out")
    if share < arguments.share:
        print(f"FAIL trunk {arguments.level}: {share:.1f}% on the trunk layers")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    latency_command = commands.add_parser("latency")
    latency_command.add_argument("--skew", type=float, required=True, help="largest skew, ps")
    latency_command.add_argument("--insertion", type=float, required=True, help="largest insertion delay, ps")
    latency_command.add_argument("tables", nargs="+", help="func_CORNER.latency files of the flat sessions")
    trunk_command = commands.add_parser("trunk")
    trunk_command.add_argument("--level", required=True)
    trunk_command.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    trunk_command.add_argument("--layers", nargs="+", required=True)
    trunk_command.add_argument("--share", type=float, required=True, help="least share on the layers, percent")
    arguments = parser.parse_args()

    try:
        if arguments.command == "latency":
            return latency(arguments)
        return trunk(arguments)
    except (ReadError, OSError, UnicodeDecodeError, KeyError) as error:
        print(f"clock_report: cannot measure: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
