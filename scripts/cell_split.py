#!/usr/bin/env python3
"""Placed-cell split of each level from its final DEF, fillers and decaps left out."""

import argparse
import re
import sys

ROWS = ["logic", "flip-flops", "scan flip-flops", "clock buffers", "clock gates", "hold cells", "repeaters",
        "port buffers", "taps", "tie cells"]
FILL = re.compile(r"^(FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
# instance names that the layout tool's repair and tree steps give their cells
PORT_BUFFER_NAMES = re.compile(r"^(input|output|scan_in_buffer_|scan_out_buffer_)\d")
REPEATER_NAMES = re.compile(r"^(rebuffer|load_slew|max_length|wire|split|repeater)\d")
HOLD_NAMES = re.compile(r"^hold\d")


def read_def(path):
    components = {}
    clock_outputs = set()
    section = None
    net = None
    with open(path, encoding="ascii", errors="replace") as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                if re.match(r"\s*-\s", line):
                    net = {"pins": [], "use": "SIGNAL", "open": True}
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(line.split()) > 2 else ""
                if net is None or not net["open"]:
                    continue
                head = line.split("+ ", 1)
                net["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    net["use"] = use.group(1)
                if len(head) > 1 or line.rstrip().endswith(";"):
                    net["open"] = False
                    if net["use"] == "CLOCK":
                        for inst, pin in net["pins"]:
                            if inst != "PIN" and pin in ("Y", "GCLK"):
                                clock_outputs.add(inst.replace("\\", ""))
    if not components:
        raise ValueError(f"{path}: no components")
    return components, clock_outputs


def classify(name, master, clock_outputs):
    if FILL.match(master):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("SDF"):
        return "scan flip-flops"
    if re.match(r"^(DFF|DHL|DLL)", master):
        return "flip-flops"
    if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
        return "macros"
    if BUFFER.match(master) and name in clock_outputs:
        return "clock buffers"
    if HOLD_NAMES.match(name) or master.startswith("HB"):
        return "hold cells"
    if PORT_BUFFER_NAMES.match(name):
        return "port buffers"
    if REPEATER_NAMES.match(name) and BUFFER.match(master):
        return "repeaters"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--def", dest="defs", action="append", required=True)
    arguments = parser.parse_args()
    if len(arguments.level) != len(arguments.defs):
        parser.error("give one --def for each --level")

    columns = {}
    try:
        for level, path in zip(arguments.level, arguments.defs):
            components, clock_outputs = read_def(path)
            counts = {}
            for name, master in components.items():
                row = classify(name, master, clock_outputs)
                counts[row] = counts.get(row, 0) + 1
            columns[level] = counts
    except (OSError, ValueError) as error:
        print(f"cell split: {error}")
        return 1

    width = max(len(row) for row in ROWS + ["placed cells", "fillers and decaps (left out)"])
    print("| cells".ljust(width + 2) + " | " + " | ".join(arguments.level) + " |")
    print("| " + "-" * width + " | " + " | ".join("-" * len(level) for level in arguments.level) + " |")
    for row in ROWS + ["placed cells", "macros", "fillers and decaps (left out)"]:
        values = []
        for level in arguments.level:
            counts = columns[level]
            if row == "placed cells":
                value = sum(counts.get(name, 0) for name in ROWS)
            elif row == "fillers and decaps (left out)":
                value = counts.get("fill", 0)
            else:
                value = counts.get(row, 0)
            values.append(f"{value:,}".rjust(len(level)))
        print("| " + row.ljust(width) + " | " + " | ".join(values) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
