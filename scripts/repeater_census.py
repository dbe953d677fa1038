#!/usr/bin/env python3
"""Repeaters and hold cells of a layout by the class of net that they drive, and the stage that inserted them."""

import argparse
import sys

from cell_split import read_def, read_lefs, classify, master_area

TRANSPARENT = ("repeaters", "hold cells", "port buffers")
COUNTED = ("repeaters", "hold cells")
CLASSES = ["scan_en tree", "scan chain", "SRAM read bus", "SRAM inputs", "lookup address fanout", "bank buses",
           "other port nets", "clock-gate enables", "long nets", "other logic"]


def bus(name):
    return name.split("[", 1)[0]


class Netlist:
    """Drivers and sinks of every signal net, with each instance's class."""

    def __init__(self, layout, masters, partitions):
        self.layout = layout
        self.masters = masters
        self.classes = {}
        for name, master in layout.components.items():
            if master not in masters:
                raise ValueError(f"unknown master {master} of {name}: not in the LEF files given")
            self.classes[name] = classify(name, master, layout.clock_outputs, partitions)
        self.driver = {}
        self.sinks = {}
        self.input_net = {}
        self.output_net = {}
        for net, entry in layout.nets.items():
            if entry["use"] in ("POWER", "GROUND", "CLOCK"):
                continue
            drivers = []
            sinks = []
            for inst, pin in entry["pins"]:
                if inst == "PIN":
                    if pin not in layout.ports:
                        raise ValueError(f"net {net} names the port {pin}, which the DEF does not list")
                    direction = layout.ports[pin]["direction"]
                    (drivers if direction == "INPUT" else sinks).append(("PIN", pin))
                    continue
                if inst not in layout.components:
                    raise ValueError(f"net {net} names the instance {inst}, which the DEF does not list")
                pins = masters[layout.components[inst]]["pins"]
                if pin not in pins:
                    raise ValueError(f"net {net}: {layout.components[inst]} has no pin {pin}")
                if pins[pin] == "OUTPUT":
                    drivers.append((inst, pin))
                    self.output_net[inst] = net
                else:
                    sinks.append((inst, pin))
                    if self.classes[inst] in TRANSPARENT:
                        self.input_net[inst] = net
            if len(drivers) > 1:
                raise ValueError(f"net {net} has {len(drivers)} drivers")
            self.driver[net] = drivers[0] if drivers else None
            self.sinks[net] = sinks

    def transparent(self, inst):
        return inst != "PIN" and self.classes[inst] in TRANSPARENT

    def root(self, inst):
        """The first driver behind a chain of repeaters, hold cells and port buffers."""
        seen = set()
        while True:
            if inst in seen:
                raise ValueError(f"a loop of buffers through {inst}")
            seen.add(inst)
            net = self.input_net.get(inst)
            if net is None:
                raise ValueError(f"{inst} has no input net")
            driver = self.driver[net]
            if driver is None:
                raise ValueError(f"net {net} before {inst} has no driver")
            if not self.transparent(driver[0]):
                return driver, net
            inst = driver[0]

    def reach(self, net):
        """Sinks that are not buffers, and the buffers passed on the way, forward from a net."""
        sinks = []
        cells = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.sinks[current]:
                if self.transparent(inst):
                    cells.append(inst)
                    if inst in self.output_net:
                        stack.append(self.output_net[inst])
                else:
                    sinks.append((inst, pin))
        return sinks, cells

    def centre(self, inst):
        """Centre of an instance, or a port's place, in um."""
        units = self.layout.units
        if inst[0] == "PIN":
            place = self.layout.ports[inst[1]]["place"]
            return (place[0] / units, place[1] / units) if place else None
        x, y, orient = self.layout.places[inst[0]]
        width, height = self.masters[self.layout.components[inst[0]]]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2


def first_registers(netlist, port_bus):
    """Flip-flops whose D input is driven, through buffers alone, from a port bus."""
    registers = set()
    for net, driver in netlist.driver.items():
        if driver is None or driver[0] != "PIN" or bus(driver[1]) != port_bus:
            continue
        sinks, _ = netlist.reach(net)
        for inst, pin in sinks:
            if inst != "PIN" and pin == "D" and netlist.classes[inst] in ("scan flip-flops", "flip-flops"):
                registers.add(inst)
    return registers


def module_of(driver, sinks):
    """Module prefix of a driver, or of most of its sinks where synthesis left it without a module path."""
    if driver != "PIN" and "." in driver:
        return driver.split(".", 1)[0]
    named = {}
    for inst, _ in sinks:
        if inst != "PIN" and "." in inst:
            prefix = inst.split(".", 1)[0]
            named[prefix] = named.get(prefix, 0) + 1
    if not named:
        return "(no module path)"
    return max(named, key=named.get) + " (by its sinks)"


def net_class(netlist, root, sinks, span, registers, long_net):
    inst, pin = root
    partition = lambda name: name != "PIN" and netlist.classes[name] == "partitions"
    macro = lambda name: name != "PIN" and netlist.classes[name] == "macros"
    if inst == "PIN" and pin == "scan_en":
        return "scan_en tree"
    scan_root = (inst == "PIN" and bus(pin) == "scan_in") or (partition(inst) and bus(pin) == "scan_out")
    scan_sink = lambda sink: (sink[1] == "SI" and sink[0] != "PIN") or (sink[0] == "PIN" and bus(sink[1]) == "scan_out") \
        or (partition(sink[0]) and bus(sink[1]) == "scan_in")
    if scan_root or (sinks and all(scan_sink(sink) for sink in sinks)):
        return "scan chain"
    if macro(inst):
        return "SRAM read bus"
    if any(macro(name) for name, _ in sinks):
        return "SRAM inputs"
    if (inst == "PIN" and bus(pin) == "lk_addr") or inst in registers:
        return "lookup address fanout"
    if partition(inst) or any(partition(name) for name, _ in sinks):
        return "bank buses"
    if inst == "PIN" or any(name == "PIN" for name, _ in sinks):
        return "other port nets"
    if any(netlist.classes[name] == "clock gates" and pin_name in ("ENA", "SE") for name, pin_name in sinks):
        return "clock-gate enables"
    if long_net is not None and span >= long_net:
        return "long nets"
    return "other logic"


def read_power(path, layout):
    """Total power in mW of each instance, from the sign-off's table of the same layout."""
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{path}: not a per-instance power table")
        column = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in layout.components or layout.components[fields[0]] != fields[1]:
                raise ValueError(f"{path}: {fields[0]} ({fields[1]}) is not in the layout")
            power[fields[0]] = float(fields[column]) * 1e3
    if len(power) != len(layout.components):
        raise ValueError(f"{path}: {len(power)} instances, the layout has {len(layout.components)}")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the layout whose cells are classed")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="each stage's DEF in flow order, the last one being --def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", action="append", default=[], help="master of a placed partition")
    parser.add_argument("--long-net", type=float, help="span in um of a tree from its driver to its sinks counted long")
    parser.add_argument("--prefixes", type=int, default=10)
    parser.add_argument("--power", help="the sign-off's per-instance power table of the layout given by --def")
    parser.add_argument("--out", help="one line per counted cell, for pictures and timing samples")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        layout = read_def(arguments.layout)
        netlist = Netlist(layout, masters, set(arguments.partition))
        stages = []
        for entry in arguments.stage:
            label, _, path = entry.partition("=")
            if not path:
                parser.error(f"--stage {entry}: give NAME=DEF")
            stages.append((label, set(read_def(path, nets=False).components)))
        registers = first_registers(netlist, "lk_addr")

        spans = {}
        modules = {}
        records = []
        for inst, row in netlist.classes.items():
            if row not in COUNTED:
                continue
            root, root_net = netlist.root(inst)
            sinks, _ = netlist.reach(netlist.output_net[inst]) if inst in netlist.output_net else ([], [])
            if root_net not in spans:
                tree_sinks, _ = netlist.reach(root_net)
                points = [point for point in [netlist.centre(root)] + [netlist.centre(sink) for sink in tree_sinks] if point]
                spans[root_net] = (max(x for x, _ in points) - min(x for x, _ in points)
                                   + max(y for _, y in points) - min(y for _, y in points))
                modules[root_net] = module_of(root[0], tree_sinks)
            kind = net_class(netlist, root, sinks, spans[root_net], registers, arguments.long_net)
            stage = next((label for label, names in stages if inst in names), None)
            if stage is None:
                raise ValueError(f"{inst} is in no stage's DEF")
            x, y = netlist.centre((inst, None))
            records.append({"instance": inst, "row": row, "class": kind, "master": layout.components[inst],
                            "area": master_area(masters, layout.components[inst]), "stage": stage,
                            "root": f"{root[0]}/{root[1]}", "root_net": root_net, "module": modules[root_net],
                            "sinks": len(sinks),
                            "span": spans[root_net], "x": x, "y": y})
    except (OSError, ValueError) as error:
        print(f"repeater census: {error}")
        return 1
    if not records:
        print(f"repeater census: {arguments.layout} holds no repeaters or hold cells")
        return 1
    if arguments.power:
        try:
            power = read_power(arguments.power, layout)
        except (OSError, ValueError) as error:
            print(f"repeater census: {error}")
            return 1
        for record in records:
            record["power_mw"] = power[record["instance"]]

    labels = [label for label, _ in stages]
    header = ["net class", "repeaters", "hold cells", "area um2"] + (["power mW"] if arguments.power else []) \
        + [f"new in {label}" for label in labels]
    rows = []
    for kind in CLASSES + ["all"]:
        chosen = [record for record in records if kind in ("all", record["class"])]
        if not chosen and kind != "all":
            continue
        rows.append([kind, f"{sum(record['row'] == 'repeaters' for record in chosen):,}",
                     f"{sum(record['row'] == 'hold cells' for record in chosen):,}",
                     f"{sum(record['area'] for record in chosen):.2f}"]
                    + ([f"{sum(record['power_mw'] for record in chosen):.3f}"] if arguments.power else [])
                    + [f"{sum(record['stage'] == label for record in chosen):,}" for label in labels])
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    print(f"{arguments.level}: repeaters and hold cells by net class"
          + (f", long nets from {arguments.long_net:g} um of span" if arguments.long_net else ""))
    print()
    print("| " + " | ".join(text.ljust(width) for text, width in zip(header, widths)) + " |")
    print("| " + " | ".join("-" * width for width in widths) + " |")
    for row in rows:
        print("| " + " | ".join([row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]) + " |")

    prefixes = {}
    for record in records:
        if record["class"] == "other logic":
            driver = record["root"].split("/", 1)[0]
            prefix = record["module"]
            prefixes.setdefault(prefix, [0, 0.0, 0])
            prefixes[prefix][0] += 1
            prefixes[prefix][1] += record["area"]
            prefixes[prefix][2] += netlist.classes[driver] in ("scan flip-flops", "flip-flops")
    if prefixes:
        print()
        print(f"{arguments.level}: drivers of the other logic class by module prefix, the {arguments.prefixes} most frequent")
        print()
        print("| module prefix | cells | area um2 | behind a register |")
        print("| --- | --- | --- | --- |")
        for prefix, (count, area, registered) in sorted(prefixes.items(), key=lambda item: -item[1][0])[:arguments.prefixes]:
            print(f"| {prefix} | {count:,} | {area:.2f} | {registered:,} |")

    if arguments.out:
        fields = ["instance", "row", "class", "master", "area", "stage", "root", "root_net", "module", "sinks", "span", "x", "y"]
        with open(arguments.out, "w") as stream:
            stream.write("\t".join(fields) + "\n")
            for record in records:
                stream.write("\t".join(f"{record[field]:.3f}" if isinstance(record[field], float) else str(record[field])
                                       for field in fields) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
