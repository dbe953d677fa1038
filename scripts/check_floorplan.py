#!/usr/bin/env python3
"""Hold the bank's layout and flow settings to its floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
OUTLINE_UM = (127.0, 132.0)
OUTLINE_TOLERANCE = 0.10
SITE_WIDTH_UM = 0.054
SCAN_CHAINS = 8
SCAN_CHAIN_LIMIT = 1000
TOP_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
CLOCK_PIN = "clk"
CLOCK_PIN_TOLERANCE_UM = 2.0
TAG_MACRO = "fakeram_256x64"
AGE_MACRO = "fakeram7_256x32"
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
TRUNK_LAYERS = ("M5", "M6")
TRUNK_SHARE = 0.90
UPRIGHT = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


class CheckError(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


def read_settings(path):
    settings = {}
    for line in open(path, encoding="ascii"):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    for name in ("core_sites", "scan_chains", "scan_chain_limit", "signal_layers", "clock_layers",
                 "pin_layer", "clock_pin_layer", "macro_halo_x", "macro_halo_y"):
        if name not in settings:
            raise CheckError(f"{path} sets no {name}")
    return settings


def read_lef_sizes(kit):
    sizes = {}
    files = glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    files += [os.path.join(kit, "lef", f"{TAG_MACRO}.lef"), os.path.join(kit, "lef", f"{AGE_MACRO}.lef")]
    for path in files:
        macro = None
        for line in open(path, encoding="ascii"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    if TAG_MACRO not in sizes or AGE_MACRO not in sizes or len(sizes) < 100:
        raise CheckError(f"cell sizes not found under {kit}/lef")
    return sizes


def wire_lengths(statement, dbu):
    """Length of a net's routed wire on each layer, in um."""
    lengths = {}
    routed = statement.split("+ ROUTED", 1)
    if len(routed) < 2:
        return lengths
    for chunk in re.split(r"\bNEW\b", routed[1].split("+ USE")[0]):
        words = chunk.split()
        if not words or "RECT" in words or "VIRTUAL" in words:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", chunk):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        lengths[words[0]] = lengths.get(words[0], 0.0) + length / dbu
    return lengths


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.path = path
        text = open(path, encoding="ascii").read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)\s*;", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise CheckError(f"{path}: no units or die area")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))
        self.clock_wires = {}
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", self._section(text, "SPECIALNETS")))

    def _section(self, text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{self.path}: no {name} section")
        return match.group(1)

    def _statements(self, body):
        return [statement.strip() for statement in body.split(";") if statement.strip().startswith("-")]

    def _components(self, body):
        components = {}
        for statement in self._statements(body):
            words = statement.split()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            components[unescape(words[1])] = (words[2], location)
        return components

    def _pins(self, body):
        pins = {}
        for statement in self._statements(body):
            name = unescape(statement.split()[1])
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            layers = re.findall(r"\+\s+LAYER\s+(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not layers or not place:
                raise CheckError(f"{self.path}: pin {name} has no shape or place")
            pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layers": [layer[0] for layer in layers],
                "x": int(place.group(1)) / self.dbu,
                "y": int(place.group(2)) / self.dbu,
            }
        return pins

    def _nets(self, body):
        nets = {}
        for statement in self._statements(body):
            name = unescape(statement.split()[1])
            head = statement.split("+")[0]
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
            nets[name] = (connections, layers)
            if "USE CLOCK" in statement:
                self.clock_wires[name] = wire_lengths(statement, self.dbu)
        return nets


def check_floorplan(floorplan, settings, sizes, faults):
    core = floorplan.rows
    if not core:
        raise CheckError(f"{floorplan.path}: no rows")
    x0 = min(row[0] for row in core)
    y0 = min(row[1] for row in core)
    x1 = max(row[2] for row in core)
    row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
    y1 = max(row[1] for row in core) + row_height
    width, height = x1 - x0, y1 - y0
    area = 0.0
    for master, _ in floorplan.components.values():
        if master not in sizes:
            raise CheckError(f"{floorplan.path}: no size for {master}")
        if not master.startswith(PHYSICAL_CELLS):
            area += sizes[master][0] * sizes[master][1]
    utilization = area / (width * height)
    print(f"floorplan: core {width:.2f} x {height:.2f} um, cells and macros {area:.0f} um2, "
          f"utilization {100 * utilization:.1f}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"starting utilization {100 * utilization:.1f}% is not {100 * UTILIZATION:.0f}%")
    for size, target, name in ((width, OUTLINE_UM[0], "width"), (height, OUTLINE_UM[1], "height")):
        if abs(size - target) > OUTLINE_TOLERANCE * target:
            faults.append(f"core {name} {size:.1f} um is more than {100 * OUTLINE_TOLERANCE:.0f}% from {target} um")
    if abs(int(settings["core_sites"]) * SITE_WIDTH_UM - width) > 1e-6:
        faults.append(f"the flow sets {settings['core_sites']} sites, but the core is {width:.3f} um wide")


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design.components.items():
        if master not in (TAG_MACRO, AGE_MACRO):
            continue
        if location is None:
            raise CheckError(f"{design.path}: macro {name} is not placed")
        width, height = sizes[master]
        if location[2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (master, location[2], location[0], location[1], location[0] + width, location[1] + height)
    tags = [box for box in boxes.values() if box[0] == TAG_MACRO]
    ages = [box for box in boxes.values() if box[0] == AGE_MACRO]
    if len(tags) != 8 or len(ages) != 1:
        raise CheckError(f"{design.path}: found {len(tags)} tag and {len(ages)} age macros")
    return boxes


def check_macros(design, boxes, settings, sizes, faults):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    strip_least = 10.0
    for name, (master, orient, x0, y0, x1, y1) in boxes.items():
        if orient not in UPRIGHT:
            faults.append(f"macro {name} is turned ({orient}): its pins would not lie along M4")
            continue
        side = UPRIGHT[orient]
        face = (x0 - strip_least, x0) if side == "west" else (x1, x1 + strip_least)
        for other, (_, _, ox0, oy0, ox1, oy1) in boxes.items():
            if other != name and ox0 < face[1] and face[0] < ox1 and oy0 < y1 and y0 < oy1:
                faults.append(f"macro {name} faces macro {other} with its pins")
        if face[0] < design.die[0] or face[1] > design.die[2]:
            faults.append(f"macro {name} faces the die edge with its pins")

    # keep-outs: no logic within the halo of a macro
    intruders = 0
    for name, (master, location) in design.components.items():
        if master in (TAG_MACRO, AGE_MACRO) or master.startswith(PHYSICAL_CELLS) or location is None:
            continue
        width, height = sizes[master]
        cx0, cy0 = location[0], location[1]
        for macro, (_, _, x0, y0, x1, y1) in boxes.items():
            if cx0 < x1 + halo_x and x0 - halo_x < cx0 + width and cy0 < y1 + halo_y and y0 - halo_y < cy0 + height:
                intruders += 1
                if intruders <= 5:
                    faults.append(f"cell {name} lies in the keep-out of {macro}")
    if intruders > 5:
        faults.append(f"{intruders} cells in all lie in macro keep-outs")
    print(f"macros: {len(boxes)} upright, pins facing the strips; keep-outs {halo_x} x {halo_y} um")


def check_pins(design, boxes, settings, faults):
    die_x0, die_y0, die_x1, die_y1 = design.die
    halo_x = float(settings["macro_halo_x"])
    signal = 0
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer != SUPPLY_PIN_LAYER for layer in pin["layers"]):
                faults.append(f"supply pin {name} is on {pin['layers']}, not {SUPPLY_PIN_LAYER}")
            continue
        signal += 1
        for layer in pin["layers"]:
            if layer_number(layer) > layer_number(TOP_LAYER):
                faults.append(f"pin {name} is on {layer}, above {TOP_LAYER}")
        if abs(pin["y"] - die_y1) > 0.5:
            faults.append(f"pin {name} is not on the north edge")
            continue
        for macro, (_, _, x0, y0, x1, y1) in boxes.items():
            if name != CLOCK_PIN and x0 - halo_x < pin["x"] < x1 + halo_x and y1 > die_y1 - 5:
                faults.append(f"pin {name} lies over macro {macro}, not at a strip")
    if CLOCK_PIN not in design.pins:
        raise CheckError(f"{design.path}: no {CLOCK_PIN} pin")
    middle = (die_x0 + die_x1) / 2
    if abs(design.pins[CLOCK_PIN]["x"] - middle) > CLOCK_PIN_TOLERANCE_UM:
        faults.append(f"clock pin at x = {design.pins[CLOCK_PIN]['x']:.2f} um, not at the middle ({middle:.2f} um)")
    print(f"pins: {signal} signal pins on the north edge, clock at x = {design.pins[CLOCK_PIN]['x']:.2f} um")


def check_chains(design, settings, faults):
    if int(settings["scan_chains"]) != SCAN_CHAINS or int(settings["scan_chain_limit"]) > SCAN_CHAIN_LIMIT:
        faults.append(f"the flow sets {settings['scan_chains']} chains of up to {settings['scan_chain_limit']}")
    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, _) in design.components.items() if re.match(r"DFF|DHL|DLL", master)]
    if plain:
        faults.append(f"{len(plain)} flip-flops or latches are not scan flip-flops, such as {plain[0]}")
    by_pin = {}
    drivers = {}
    clock_net = None
    for net, (connections, _) in design.nets.items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net
            if inst == "PIN" and pin == CLOCK_PIN:
                clock_net = net
    for net, (connections, _) in design.nets.items():
        for inst, pin in connections:
            if inst != "PIN" and pin in ("Y", "GCLK", "QN", "Q"):
                drivers[net] = (inst, pin)
    loads = {}
    for net, (connections, _) in design.nets.items():
        loads[net] = connections

    def clock_root(net):
        for _ in range(64):
            if net == clock_net:
                return True
            driver = drivers.get(net)
            if driver is None:
                return False
            master = design.components[driver[0]][0]
            if master.startswith("ICG"):
                net = by_pin.get((driver[0], "CLK"))
            elif master.startswith(("BUF", "CKINV", "INV")) and driver[1] == "Y":
                net = by_pin.get((driver[0], "A"))
            else:
                return False
        return False

    def next_loads(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters that repair added."""
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and inst in flops:
                    found.append((inst, pin))
                elif pin == "A" and design.components[inst][0].startswith(("BUF", "HB", "INV", "CKINV")):
                    pending.append(by_pin.get((inst, "Y")))
        return found

    seen = set()
    for chain in range(SCAN_CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = next((name for name, (connections, _) in design.nets.items() if ("PIN", start) in connections), None)
        length = 0
        while net is not None:
            reached = next_loads(net)
            if ("PIN", end) in reached:
                break
            following = [inst for inst, pin in reached if pin == "SI"]
            if len(following) != 1:
                faults.append(f"chain {chain} breaks at net {net}")
                net = None
                break
            flop = following[0]
            if flop in seen:
                faults.append(f"flip-flop {flop} is in two chains")
                net = None
                break
            seen.add(flop)
            length += 1
            if not clock_root(by_pin.get((flop, "CLK"))):
                faults.append(f"chain {chain}: {flop} is not clocked by {CLOCK_PIN}")
            net = by_pin.get((flop, "QN"))
        if net is None:
            faults.append(f"chain {chain} does not reach {end}")
        if length > SCAN_CHAIN_LIMIT:
            faults.append(f"chain {chain} has {length} flip-flops, over {SCAN_CHAIN_LIMIT}")
        print(f"scan: chain {chain} of {length} flip-flops")
    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flip-flops are in no chain, such as {sorted(missing)[0]}")


def check_layers(design, settings, faults):
    top = layer_number(TOP_LAYER)
    for name in ("signal_layers", "clock_layers"):
        highest = settings[name].split("-")[-1]
        if layer_number(highest) > top:
            faults.append(f"the flow routes {name.split('_')[0]} nets up to {highest}, above {TOP_LAYER}")
    for name in ("pin_layer", "clock_pin_layer"):
        if layer_number(settings[name]) > top:
            faults.append(f"the flow puts pins on {settings[name]}, above {TOP_LAYER}")
    for layer in design.special_layers:
        if layer_number(layer) > top:
            faults.append(f"the power grid reaches {layer}, above {TOP_LAYER}")
    wired = set()
    for connections, layers in design.nets.values():
        wired |= layers
    for layer in sorted(wired):
        if layer_number(layer) > top:
            faults.append(f"signal wires on {layer}, above {TOP_LAYER}")
    print(f"layers: grid on {', '.join(sorted(design.special_layers))}; "
          f"signal wires on {', '.join(sorted(wired)) or 'none yet'}")


def check_clock_trunk(design, faults):
    """Non-leaf clock wire, which reaches no register or macro clock pin, on the trunk layers."""
    sinks = 0
    trunk = 0.0
    total = 0.0
    for net, lengths in design.clock_wires.items():
        connections = design.nets[net][0]
        leaf = any(inst != "PIN" and (design.components[inst][0].startswith(("SDFH", "DFF"))
                                      or design.components[inst][0] in (TAG_MACRO, AGE_MACRO))
                   and pin.upper() == "CLK" for inst, pin in connections)
        if leaf:
            sinks += 1
            continue
        total += sum(lengths.values())
        trunk += sum(length for layer, length in lengths.items() if layer in TRUNK_LAYERS)
    if total == 0:
        raise CheckError(f"{design.path}: no routed clock trunk")
    share = trunk / total
    print(f"clock: {total:.0f} um of trunk wire, {100 * share:.1f}% on {' and '.join(TRUNK_LAYERS)}; {sinks} leaf nets")
    if share < TRUNK_SHARE:
        faults.append(f"only {100 * share:.1f}% of the non-leaf clock wire is on {' and '.join(TRUNK_LAYERS)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of a placed or later stage")
    parser.add_argument("--routed", help="DEF of a routed stage, for the clock trunk and wire layers")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    faults = []
    try:
        settings = read_settings(arguments.settings)
        sizes = read_lef_sizes(arguments.kit)
        floorplan = Def(arguments.floorplan)
        placed = Def(arguments.placed)
        check_floorplan(floorplan, settings, sizes, faults)
        boxes = macro_boxes(placed, sizes)
        check_macros(placed, boxes, settings, sizes, faults)
        check_pins(placed, boxes, settings, faults)
        check_chains(placed, settings, faults)
        check_layers(placed, settings, faults)
        if arguments.routed:
            routed = Def(arguments.routed)
            check_layers(routed, settings, faults)
            check_clock_trunk(routed, faults)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        return 1
    print("check_floorplan: the layout meets the floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
