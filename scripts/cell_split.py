#!/usr/bin/env python3
"""Placed cells of a level by class, with their area from the kit's LEF, after each stage of its flow."""

import argparse
import csv
import json
import re
import sys
import tomllib

ROWS = ["logic", "flip-flops", "scan flip-flops", "clock buffers", "clock gates", "hold cells", "repeaters",
        "port buffers", "taps", "tie cells"]
FILL = re.compile(r"^(FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
# instance names that the layout tool's repair and tree steps give their cells
PORT_BUFFER_NAMES = re.compile(r"^(input|output|scan_in_buffer_|scan_out_buffer_)\d")
REPEATER_NAMES = re.compile(r"^(rebuffer|load_slew|max_length|wire|split|repeater)\d")
HOLD_NAMES = re.compile(r"^hold\d")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

POWER_GROUPS = [
    ("clock network", ["clock buffers", "clock gates"]),
    ("registers", ["scan flip-flops", "flip-flops"]),
    ("combinational logic", ["logic"]),
    ("repeaters", ["repeaters"]),
    ("hold cells", ["hold cells"]),
    ("port buffers", ["port buffers"]),
    ("taps and tie cells", ["taps", "tie cells"]),
    ("fillers and decaps", ["fill"]),
    ("SRAM macros", ["macros"]),
    ("partitions", ["partitions"]),
]


class Layout:
    """Components, ports and nets of one DEF, names without their escapes."""

    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.places = {}
        self.ports = {}
        self.nets = {}
        self.clock_outputs = set()


def unescape(name):
    return name.replace("\\", "")


def read_def(path, nets=True):
    layout = Layout()
    section = None
    record = ""
    with open(path, encoding="ascii", errors="replace") as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("NETS"):
                    if not nets:
                        break
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                record = ""
                continue
            record += line
            if not line.rstrip().endswith(";"):
                continue
            text, record = record, ""
            if section == "components":
                add_component(layout, text)
            elif section == "pins":
                add_port(layout, text)
            elif section == "nets":
                add_net(layout, text)
    if not layout.components:
        raise ValueError(f"{path}: no components")
    if layout.units is None:
        raise ValueError(f"{path}: no UNITS line")
    return layout


def add_component(layout, text):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
    if not match:
        raise ValueError(f"unreadable component: {text.strip()[:80]}")
    name = unescape(match.group(1))
    layout.components[name] = match.group(2)
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if place:
        layout.places[name] = (int(place.group(2)), int(place.group(3)), place.group(4))


def add_port(layout, text):
    match = re.match(r"\s*-\s+(\S+)", text)
    if not match:
        raise ValueError(f"unreadable pin: {text.strip()[:80]}")
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout.ports[unescape(match.group(1))] = {
        "direction": direction.group(1) if direction else "INOUT",
        "place": (int(place.group(2)), int(place.group(3))) if place else None,
    }


def add_net(layout, text):
    match = re.match(r"\s*-\s+(\S+)(.*)", text, re.S)
    if not match:
        raise ValueError(f"unreadable net: {text.strip()[:80]}")
    name = unescape(match.group(1))
    rest = match.group(2)
    head = rest.split("+", 1)[0]
    pins = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    use = re.search(r"\+\s+USE\s+(\w+)", rest)
    use = use.group(1) if use else "SIGNAL"
    layout.nets[name] = {"pins": pins, "use": use}
    if use == "CLOCK":
        for inst, pin in pins:
            if inst != "PIN" and pin in ("Y", "GCLK"):
                layout.clock_outputs.add(inst)


def read_lefs(paths):
    """Each macro's size, class and pin directions."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path, encoding="ascii", errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"size": None, "class": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is macro:
                        if macro["size"] is None:
                            raise ValueError(f"{path}: macro {words[1]} has no SIZE")
                        macro = None
    if not masters:
        raise ValueError("no macros in the LEF files given")
    return masters


def classify(name, master, clock_outputs, partitions=()):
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
    if master in partitions:
        return "partitions"
    if not KIT_CELL.search(master):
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


def master_area(masters, master):
    if master not in masters:
        raise ValueError(f"unknown master {master}: not in the LEF files given")
    width, height = masters[master]["size"]
    return width * height


def split(layout, masters, partitions=()):
    counts = {}
    areas = {}
    classes = {}
    for name, master in layout.components.items():
        row = classify(name, master, layout.clock_outputs, partitions)
        classes[name] = row
        counts[row] = counts.get(row, 0) + 1
        areas[row] = areas.get(row, 0.0) + master_area(masters, master)
    return counts, areas, classes


def table(header, labels, rows, cell):
    width = max(len(row) for row in rows + [header])
    widths = [max(len(label), 9) for label in labels]
    lines = ["| " + header.ljust(width) + " | " + " | ".join(label.rjust(size) for label, size in zip(labels, widths)) + " |",
             "| " + "-" * width + " | " + " | ".join("-" * size for size in widths) + " |"]
    for row in rows:
        lines.append("| " + row.ljust(width) + " | "
                     + " | ".join(cell(row, index).rjust(size) for index, size in enumerate(widths)) + " |")
    return "\n".join(lines)


def check_signoff(report_path, counts, areas):
    """The sign-off counts every cell but taps, fillers, decaps and macros; both figures must agree."""
    figures = json.load(open(report_path))["figures"]
    for key in ("placed_cells", "cell_area_um2"):
        if key not in figures:
            raise ValueError(f"{report_path}: no figure {key}")
    cells = sum(counts.get(row, 0) for row in ROWS if row != "taps")
    area = sum(areas.get(row, 0.0) for row in ROWS if row != "taps")
    lines = [f"sign-off placed_cells {figures['placed_cells']:,}, here {cells:,} without {counts.get('taps', 0):,} taps",
             f"sign-off cell_area_um2 {figures['cell_area_um2']:.3f}, here {area:.3f} without "
             f"{areas.get('taps', 0.0):.3f} um2 of taps"]
    failed = cells != figures["placed_cells"] or abs(area - figures["cell_area_um2"]) > 0.01
    return lines, failed


def power_split(power_path, classes, report_path, limits_path, partitions):
    """Power by group from the sign-off's instance table, and the sign-off's total rebuilt from it."""
    groups = {group: [0.0, 0.0, 0.0, 0] for group, _ in POWER_GROUPS}
    row_group = {row: group for group, rows in POWER_GROUPS for row in rows}
    macros = {}
    block_instances = {}
    with open(power_path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise ValueError(f"{power_path}: expected columns {sorted(needed)}")
        seen = 0
        for entry in reader:
            seen += 1
            name = entry["instance"]
            if name not in classes:
                raise ValueError(f"{power_path}: instance {name} is not in the layout")
            row = classes[name]
            values = [float(entry[key]) for key in ("internal_w", "switching_w", "leakage_w")]
            group = groups[row_group[row]]
            for index in range(3):
                group[index] += values[index] * 1e3
            group[3] += 1
            if row == "macros":
                macros[entry["cell"]] = macros.get(entry["cell"], 0) + 1
            if row == "partitions":
                block_instances[entry["cell"]] = block_instances.get(entry["cell"], 0) + 1
    if seen != len(classes):
        raise ValueError(f"{power_path}: {seen} instances, the layout has {len(classes)}")

    limits = tomllib.load(open(limits_path, "rb")).get("power", {}).get("macro_mw", {})
    figures = json.load(open(report_path))["figures"]
    table_total = sum(sum(values[:3]) for values in groups.values())
    added = []
    for master, count in sorted(macros.items()):
        if master in limits:
            added.append((f"{count} x {master} at {limits[master]} mW (limits, power.macro_mw)", count * limits[master]))
    for master, count in sorted(block_instances.items()):
        block_power = json.load(open(partitions[master]))["figures"]["power_mw"]
        added.append((f"{count} x {master} at {block_power:.3f} mW (its own sign-off power_mw)", count * block_power))
    rebuilt = table_total + sum(value for _, value in added)
    lines = [table("group (mW)", ["cells", "internal", "switching", "leakage", "total"], [group for group, _ in POWER_GROUPS],
                   lambda group, index: (f"{groups[group][3]:,}" if index == 0 else
                                         f"{(sum(groups[group][:3]) if index == 4 else groups[group][index - 1]):.3f}")),
             "",
             f"instance table total {table_total:.3f} mW"]
    lines += [f"+ {text}: {value:.3f} mW" for text, value in added]
    lines.append(f"= {rebuilt:.3f} mW; sign-off power_mw {figures['power_mw']:.3f} mW")
    failed = abs(rebuilt - figures["power_mw"]) > 0.001
    return "\n".join(lines), failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", help="the level's sign-off report.json, held to the last stage")
    parser.add_argument("--power", help="the sign-off's per-instance power table of the last stage")
    parser.add_argument("--limits", help="the level's limits, for the macro power that the sign-off adds")
    parser.add_argument("--partition-report", action="append", default=[], metavar="MASTER=JSON",
                        help="a placed partition and its own sign-off report.json")
    arguments = parser.parse_args()
    if arguments.power and not (arguments.report and arguments.limits):
        parser.error("--power needs --report and --limits")

    partitions = {}
    for entry in arguments.partition_report:
        master, _, path = entry.partition("=")
        if not path:
            parser.error(f"--partition-report {entry}: give MASTER=JSON")
        partitions[master] = path

    failed = False
    try:
        masters = read_lefs(arguments.lef)
        stages = []
        for entry in arguments.stage:
            label, _, path = entry.partition("=")
            if not path:
                parser.error(f"--stage {entry}: give NAME=DEF")
            layout = read_def(path)
            stages.append((label, *split(layout, masters, partitions)))
        labels = [label for label, *_ in stages]

        def count_cell(row, index):
            counts = stages[index][1]
            if row == "placed cells":
                return f"{sum(counts.get(name, 0) for name in ROWS):,}"
            return f"{counts.get('fill' if row == 'fillers and decaps' else row, 0):,}"

        def area_cell(row, index):
            areas = stages[index][2]
            if row == "placed cells":
                return f"{sum(areas.get(name, 0.0) for name in ROWS):.2f}"
            return f"{areas.get('fill' if row == 'fillers and decaps' else row, 0.0):.2f}"

        extra = ["placed cells", "macros", "fillers and decaps"]
        if partitions:
            extra.insert(2, "partitions")
        print(f"{arguments.level}: placed cells by class")
        print()
        print(table("cells", labels, ROWS + extra, count_cell))
        print()
        print(f"{arguments.level}: cell area by class (um2, LEF SIZE)")
        print()
        print(table("area", labels, ROWS + extra, area_cell))

        if arguments.report:
            lines, bad = check_signoff(arguments.report, stages[-1][1], stages[-1][2])
            print()
            print("\n".join(f"{arguments.level} {labels[-1]}: {line}" for line in lines))
            if bad:
                print(f"cell split: {arguments.level} {labels[-1]} disagrees with the sign-off")
                failed = True

        if arguments.power:
            text, bad = power_split(arguments.power, stages[-1][3], arguments.report, arguments.limits, partitions)
            print()
            print(f"{arguments.level}: power by group at the sign-off's power corner")
            print()
            print(text)
            if bad:
                print(f"cell split: {arguments.level} power does not add up to the sign-off's power_mw")
                failed = True
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"cell split: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
