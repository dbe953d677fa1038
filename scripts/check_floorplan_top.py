#!/usr/bin/env python3
"""Hold the top's placed design and flow settings to the floorplan targets.

Reads a DEF of the top, the LEF files of every master in it and the layout
stage script that sets the routing layers. Prints one line for each item and
exits 1 when any item fails or any input cannot be read.
"""

import argparse
import re
import sys

CHANNEL_LIMIT_UM = 12.0
KEEPOUT_UM = 45.0
KEEPOUT_LAYERS = [f"M{index}" for index in range(1, 8)]
TOP_LAYER = "M7"
LAYER_ORDER = [f"M{index}" for index in range(1, 10)]
SAMPLE_UM = 0.5
BANK_CHAINS = 32
SCAN_LIMIT = 1000


class CheckError(Exception):
    pass


def read_lefs(paths):
    sizes = {}
    widths = {}
    for path in paths:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not found:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            sizes[name] = (float(found.group(1)), float(found.group(2)))
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            found = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if found:
                widths[name] = float(found.group(1))
    return sizes, widths


def section(text, name):
    if not re.search(rf"^{name}\b", text, re.M):
        return ""
    found = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        raise CheckError(f"section {name} has no end")
    return found.group(1)


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip()]


def read_def(path):
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise CheckError(f"{path}: no END DESIGN, the file is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": tuple(int(value) / scale for value in die.groups())}

    design["rows"] = []
    for found in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(found.group(3)), int(found.group(4)), int(found.group(6)), int(found.group(8))
        design["rows"].append((found.group(1), x / scale, y / scale, (x + count * step) / scale))

    design["components"] = []
    for item in statements(section(text, "COMPONENTS")):
        found = re.match(r"- (\S+) (\S+)\b.*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if not found:
            if "UNPLACED" in item:
                raise CheckError(f"component not placed: {item[:80]}")
            raise CheckError(f"unparsed component: {item[:80]}")
        name, master, _, x, y, orient = found.groups()
        design["components"].append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))

    design["pins"] = []
    for item in statements(section(text, "PINS")):
        name = re.match(r"- (\S+)", item)
        if not name:
            raise CheckError(f"unparsed pin: {item[:80]}")
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not layer or not place:
            raise CheckError(f"pin without a placed shape: {item[:80]}")
        design["pins"].append((name.group(1).replace("\\", ""), layer.group(1),
                               int(place.group(1)) / scale, int(place.group(2)) / scale))

    design["blockages"] = []
    for item in statements(section(text, "BLOCKAGES")):
        found = re.match(r"- (LAYER (\S+)|PLACEMENT)\b.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if not found:
            raise CheckError(f"unparsed blockage: {item[:80]}")
        kind = found.group(2) if found.group(2) else "PLACEMENT"
        design["blockages"].append((kind, tuple(int(value) / scale for value in found.groups()[2:])))

    design["vias"] = {}
    for item in statements(section(text, "VIAS")):
        name = re.match(r"- (\S+)", item)
        if not name:
            raise CheckError(f"unparsed via: {item[:80]}")
        design["vias"][name.group(1)] = via_shapes(item, scale)
    design["special"] = wires(section(text, "SPECIALNETS"), scale)
    design["nets"] = wires(section(text, "NETS"), scale)
    design["connections"] = {}
    for item in statements(section(text, "NETS")):
        name = re.match(r"- (\S+)", item).group(1)
        head = re.split(r"\+ ", item, maxsplit=1)[0]
        design["connections"][name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return design


def via_shapes(item, scale):
    """The metal layers of a via and the box of each, around its origin, in um."""
    shapes = {}
    for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
        if re.fullmatch(r"M\d", layer):
            box = [int(value) / scale for value in values]
            old = shapes.get(layer, box)
            shapes[layer] = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) \S+ (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                     r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:.*?\+ ROWCOL (\d+) (\d+))?", item, re.S)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()[:10]
        rows, columns = (int(rule.group(11)), int(rule.group(12))) if rule.group(11) else (1, 1)
        width = columns * int(cut_x) + (columns - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        for layer, grow_x, grow_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
            half_x = (width / 2 + int(grow_x)) / scale
            half_y = (height / 2 + int(grow_y)) / scale
            shapes[layer] = [-half_x, -half_y, half_x, half_y]
    if not shapes:
        raise CheckError(f"via without metal shapes: {item[:80]}")
    return shapes


def scan_chains(design, chains):
    """The flip-flops of each chain, traced from its scan_in port through buffers and SI pins to its scan_out."""
    pins = {}
    for net, members in design["connections"].items():
        for inst, pin in members:
            pins.setdefault(inst, {})[pin] = net
    masters = {component[0]: component[1] for component in design["components"]}
    lengths = {}
    for chain in chains:
        start = [net for net, members in design["connections"].items() if ("PIN", f"scan_in[{chain}]") in members]
        if not start:
            raise CheckError(f"scan_in[{chain}] drives no net")
        net = start[0]
        count = 0
        while True:
            # the next SI or the scan_out port, through repair buffers and inverters
            found = []
            frontier = [net]
            for _ in range(40):
                following = []
                for hop in frontier:
                    for inst, pin in design["connections"].get(hop, []):
                        if inst == "PIN" and pin == f"scan_out[{chain}]":
                            found.append(("PIN", None))
                        elif pin == "SI":
                            found.append((inst, "QN"))
                        elif pin == "A" and re.match(r"(BUF|INV)", masters.get(inst, "")) and "Y" in pins.get(inst, {}):
                            following.append(pins[inst]["Y"])
                frontier = following
                if found or not frontier:
                    break
            if len(found) != 1:
                raise CheckError(f"chain {chain} has {len(found)} ways on from net {net} after {count} flip-flops")
            inst, out = found[0]
            if inst == "PIN":
                break
            count += 1
            if count > 100000 or out not in pins.get(inst, {}):
                raise CheckError(f"chain {chain} is broken at {inst}")
            net = pins[inst][out]
        lengths[chain] = count
    return lengths


def wires(body, scale):
    """Each wire or via as (net, layer or via name, kind, box in um, width in um or None)."""
    found = []
    for item in statements(body):
        net = re.match(r"- (\S+)", item)
        if not net:
            raise CheckError(f"unparsed net: {item[:80]}")
        for route in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", item)[1:]:
            tokens = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+|\bMASK \d+|\bVIRTUAL\b|\bTAPER\b|\bTAPERRULE \S+", " ", route)
            tokens = tokens.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            position = 1
            width = None
            if position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
                width = int(tokens[position]) / scale
                position += 1
            last = None
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    values = tokens[position + 1:position + 4]
                    if len(values) < 3 or values[2] != ")" and not re.fullmatch(r"-?\d+", values[2]):
                        raise CheckError(f"unparsed point in {net.group(1)}: {' '.join(tokens[:12])}")
                    x = last[0] if values[0] == "*" else int(values[0]) / scale
                    y = last[1] if values[1] == "*" else int(values[1]) / scale
                    position += 4 if values[2] == ")" else 5
                    if last is not None:
                        found.append((net.group(1), layer, "wire", (min(last[0], x), min(last[1], y),
                                                                    max(last[0], x), max(last[1], y)), width))
                    last = (x, y)
                elif token == "RECT":
                    # a patch of wire: RECT ( dx1 dy1 dx2 dy2 ) around the last point
                    if last is None or tokens[position + 1] != "(" or tokens[position + 6] != ")":
                        raise CheckError(f"unparsed RECT in {net.group(1)}")
                    values = [int(value) / scale for value in tokens[position + 2:position + 6]]
                    found.append((net.group(1), layer, "rect", (last[0] + values[0], last[1] + values[1],
                                                                last[0] + values[2], last[1] + values[3]), 0.0))
                    position += 7
                elif re.fullmatch(r"[A-Za-z]\w*", token) and last is not None:
                    found.append((net.group(1), token, "via", (last[0], last[1], last[0], last[1]), None))
                    position += 1
                else:
                    raise CheckError(f"unparsed route token {token!r} in {net.group(1)}")
    return found


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] + 1e-3 and box[1] <= other[1] + 1e-3 and box[2] >= other[2] - 1e-3 and box[3] >= other[3] - 1e-3


def outline(component, sizes):
    name, master, x, y, orient = component
    if master not in sizes:
        raise CheckError(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def via_boxes(name, point, design):
    """Each metal layer of a placed via with its box; a via of the technology counts 0.2 um square."""
    if name in design["vias"]:
        return [(layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
                for layer, box in design["vias"][name].items()]
    digits = re.match(r"(?i)via(\d)_?(\d)", name)
    if not digits:
        raise CheckError(f"via {name} has no layers")
    box = (point[0] - 0.1, point[1] - 0.1, point[0] + 0.1, point[1] + 0.1)
    return [(f"M{digits.group(1)}", box), (f"M{digits.group(2)}", box)]


def gap_widths(bank, side, obstacles, die):
    """Widths of the gaps from one side of a bank to whatever faces it there."""
    x1, y1, x2, y2 = bank
    vertical = side in ("east", "west")
    low, high = (y1, y2) if vertical else (x1, x2)
    samples = []
    position = low + SAMPLE_UM / 2
    while position < high:
        nearest = None
        for label, box in obstacles + [("die edge", None)]:
            if box is None:
                distance = {"east": die[2] - x2, "west": x1 - die[0], "north": die[3] - y2, "south": y1 - die[1]}[side]
            else:
                span = (box[1], box[3]) if vertical else (box[0], box[2])
                if not span[0] <= position <= span[1]:
                    continue
                distance = {"east": box[0] - x2, "west": x1 - box[2], "north": box[1] - y2, "south": y1 - box[3]}[side]
                if distance < -1e-3:
                    continue
            if nearest is None or distance < nearest[1]:
                nearest = (label, distance)
        samples.append(nearest)
        position += SAMPLE_UM
    gaps = []
    for sample in samples:
        if gaps and gaps[-1][0] == sample[0] and abs(gaps[-1][1] - sample[1]) < 1e-3:
            gaps[-1][2] += SAMPLE_UM
        else:
            gaps.append([sample[0], sample[1], SAMPLE_UM])
    return [(label, min(distance, extent), distance, extent) for label, distance, extent in gaps]


def check(arguments):
    results = []

    def report(ok, item, detail):
        results.append(ok)
        print(f"{'pass' if ok else 'FAIL'} {item}: {detail}")

    sizes, widths = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    die = design["die"]
    side = die[2] - die[0]
    report(abs(side - (die[3] - die[1])) < 0.5 and 300 <= side <= 330, "outline",
           f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # banks
    banks = {}
    for component in design["components"]:
        if component[1] == "tsf_bank":
            index = re.search(r"(\d)", component[0])
            if not index:
                raise CheckError(f"bank {component[0]} has no index in its name")
            banks[int(index.group(1))] = component
    report(sorted(banks) == [0, 1, 2, 3], "banks", f"instances {sorted(banks)}")
    if sorted(banks) != [0, 1, 2, 3]:
        return results
    boxes = {index: outline(component, sizes) for index, component in banks.items()}
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    quadrants = {0: ("SW", False, False), 1: ("SE", True, False), 2: ("NW", False, True), 3: ("NE", True, True)}
    for index, (label, east, north) in quadrants.items():
        box = boxes[index]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        placed = (centre[0] > middle[0]) == east and (centre[1] > middle[1]) == north
        orient = banks[index][4]
        wanted = "FS" if north else "N"
        report(placed and orient == wanted, f"bank/{index}",
               f"{banks[index][0]} {label} wanted, centre ({centre[0]:.1f}, {centre[1]:.1f}) {orient}, {wanted} wanted")
    report(abs(die[2] - boxes[3][2] - KEEPOUT_UM) < 0.1, "bank/northeast_offset",
           f"{die[2] - boxes[3][2]:.3f} um west of the east edge, {KEEPOUT_UM} wanted")
    spine = (max(boxes[0][3], boxes[1][3]), min(boxes[2][1], boxes[3][1]))
    arm = (boxes[0][2], boxes[1][0])
    print(f"note spine: {spine[0]:.2f} to {spine[1]:.2f} um, {spine[1] - spine[0]:.2f} wide; "
          f"arm: {arm[0]:.2f} to {arm[1]:.2f} um, {arm[1] - arm[0]:.2f} wide")

    # SRAMs
    srams = [component for component in design["components"] if component[1].startswith("fakeram")]
    trackers = [component for component in srams if component[1] == "fakeram7_128x64"]
    buffers = [component for component in srams if component[1] == "fakeram7_64x256"]
    report(len(trackers) == 1 and len(buffers) == 2, "sram/count",
           f"{len(trackers)} fakeram7_128x64 and {len(buffers)} fakeram7_64x256")
    for component in srams:
        report(component[4] in ("N", "FS"), f"sram/orientation/{component[0]}",
               f"{component[4]}, pins on the west edge wanted (N or FS)")
    for component in trackers:
        box = outline(component, sizes)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        report(box[1] >= spine[0] and box[3] <= spine[1] and abs(centre[0] - middle[0]) <= 15.0,
               f"sram/tracker/{component[0]}", f"centre ({centre[0]:.1f}, {centre[1]:.1f}), in the spine near its middle wanted")
    for component in buffers:
        box = outline(component, sizes)
        report(abs(box[2] - die[2]) < 0.01 and box[1] >= spine[1] - 0.01 and box[3] <= die[3] - KEEPOUT_UM + 0.01,
               f"sram/buffer/{component[0]}",
               f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), against the east edge below the keep-out wanted")

    # keep-out
    keepout = (die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3])
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT" and covers(box, keepout)]
    report(bool(placement), "keepout/placement_blockage", f"{len(placement)} covering the corner")
    for layer in KEEPOUT_LAYERS:
        covered = [box for kind, box in design["blockages"] if kind == layer and covers(box, keepout)]
        report(bool(covered), f"keepout/routing_blockage/{layer}", f"{len(covered)} covering the corner")
    inside = [component[0] for component in design["components"] if overlaps(outline(component, sizes), keepout)]
    report(not inside, "keepout/cells", f"{len(inside)} instances inside" + (f", such as {inside[0]}" if inside else ""))
    rows = [row[0] for row in design["rows"] if overlaps((row[1], row[2], row[3], row[2] + 0.27), keepout)]
    report(not rows, "keepout/rows", f"{len(rows)} rows inside")
    shapes = []
    # special wires end at their points, and regular ones run on by half their width
    for special, (net, layer, kind, box, width) in [(True, item) for item in design["special"]] + \
            [(False, item) for item in design["nets"]]:
        if kind == "via":
            metals = via_boxes(layer, box[:2], design)
        else:
            half = (width if width is not None else widths.get(layer, 0.1)) / 2
            along_x = half if not special or box[0] == box[2] else 0.0
            along_y = half if not special or box[1] == box[3] else 0.0
            metals = [(layer, (box[0] - along_x, box[1] - along_y, box[2] + along_x, box[3] + along_y))]
        if any(name in KEEPOUT_LAYERS and overlaps(metal, keepout) for name, metal in metals):
            shapes.append(f"{net} {layer} at ({box[0]:.3f}, {box[1]:.3f})")
    report(not shapes, "keepout/shapes", f"{len(shapes)} shapes on M1 to M7 inside" + (f", such as {shapes[0]}" if shapes else ""))

    # channels
    obstacles = [(banks[index][0], boxes[index]) for index in boxes]
    obstacles += [(component[0], outline(component, sizes)) for component in srams]
    obstacles.append(("keep-out", keepout))
    skipped = {0: {"north", "east"}, 1: {"north", "west"}, 2: {"south"}, 3: {"south"}}
    for index, box in boxes.items():
        others = [item for item in obstacles if item[0] != banks[index][0]]
        for direction in ("north", "south", "east", "west"):
            if direction in skipped[index]:
                continue
            for label, width, distance, extent in gap_widths(box, direction, others, die):
                report(width <= CHANNEL_LIMIT_UM, f"channel/{index}/{direction}/{label}",
                       f"{width:.2f} um wide ({distance:.2f} um across, {extent:.1f} um along), at most {CHANNEL_LIMIT_UM} allowed")

    # pins
    sides = {"west": (lambda name: re.match(r"(hn_|ahb_)", name) or name in ("clk", "hclk"), "x", die[0], spine),
             "east": (lambda name: name.startswith("cs_"), "x", die[2], spine),
             "south": (lambda name: name.startswith("mesh_"), "y", die[1], arm)}
    for label, (wanted, axis, edge, span) in sides.items():
        pins = [pin for pin in design["pins"] if wanted(pin[0])]
        wrong = [pin[0] for pin in pins
                 if abs((pin[2] if axis == "x" else pin[3]) - edge) > 0.1
                 or not span[0] <= (pin[3] if axis == "x" else pin[2]) <= span[1]]
        report(pins and not wrong, f"pins/{label}",
               f"{len(pins)} pins, {len(wrong)} off the {label} edge at the {'spine' if axis == 'x' else 'arm'}"
               + (f", such as {wrong[0]}" if wrong else ""))
    high = [pin[0] for pin in design["pins"] if LAYER_ORDER.index(pin[1]) > LAYER_ORDER.index(TOP_LAYER)]
    report(not high, "pins/layers", f"{len(high)} pins above {TOP_LAYER}")

    # scan chains of the top's own flip-flops
    chains = range(BANK_CHAINS, len([pin for pin in design["pins"] if pin[0].startswith("scan_in[")]))
    report(len(chains) > 1, "scan/ports", f"chains {chains.start} to {chains.stop - 1} are the top's own")
    for chain, length in scan_chains(design, chains).items():
        report(0 < length <= SCAN_LIMIT, f"scan/chain/{chain}", f"{length} flip-flops, at most {SCAN_LIMIT} allowed")

    # routing layers
    with open(arguments.settings, encoding="utf-8") as stream:
        settings = stream.read()
    found = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)\s+-clock\s+(\S+)-(\S+)", settings)
    report(bool(found) and found.group(2) == TOP_LAYER and found.group(4) == TOP_LAYER, "routing/settings",
           f"signal up to {found.group(2)}, clock up to {found.group(4)}" if found else "no set_routing_layers with -signal and -clock")
    high = [f"{net} {layer}" for net, layer, kind, box, width in design["nets"]
            if kind != "via" and layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER)]
    report(not high, "routing/wires", f"{len(high)} signal wires above {TOP_LAYER}" + (f", such as {high[0]}" if high else ""))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the layout stage script that sets the routing layers")
    arguments = parser.parse_args()
    try:
        results = check(arguments)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL floorplan check could not run: {error}")
        return 1
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
