#!/usr/bin/env python3
"""Check a block's LEF pins against the ports of its netlist."""

import argparse
import re
import sys

DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


def netlist_ports(path, module):
    with open(path, encoding="ascii", errors="replace") as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    ports = {}
    for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                                   match.group(1)):
        direction, ranged, high, low, names = declaration.groups()
        for name in (item.strip() for item in names.split(",")):
            name = name.lstrip("\\").strip()
            if not name:
                continue
            if ranged:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = DIRECTIONS[direction]
            else:
                ports[name] = DIRECTIONS[direction]
    if not ports:
        raise ValueError(f"{path}: module {module} declares no ports")
    return ports


def lef_pins(path, module):
    with open(path, encoding="ascii", errors="replace") as stream:
        text = stream.read()
    match = re.search(r"^MACRO\s+" + re.escape(module) + r"\s*$(.*?)^END\s+" + re.escape(module) + r"\s*$",
                      text, flags=re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no macro {module}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), flags=re.S | re.M):
        name, body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
        shapes = len(re.findall(r"\b(?:RECT|POLYGON)\b", body))
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
                      "layers": layers, "shapes": shapes}
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--supply-layer", help="layer that every supply pin must have its shapes on")
    arguments = parser.parse_args()

    try:
        ports = netlist_ports(arguments.netlist, arguments.module)
        pins = lef_pins(arguments.lef, arguments.module)
    except (OSError, ValueError) as error:
        print(f"lef pins: cannot check: {error}")
        return 1

    faults = []
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        faults.append(f"port {name} of the netlist has no LEF pin")
    for name in sorted(set(signals) - set(ports)):
        faults.append(f"LEF pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(signals)):
        if signals[name]["direction"] != ports[name]:
            faults.append(f"pin {name} is {signals[name]['direction'] or 'without direction'} in the LEF "
                          f"and {ports[name]} in the netlist")
        if not signals[name]["shapes"]:
            faults.append(f"pin {name} has no shape")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            faults.append(f"no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        if not pin["shapes"]:
            faults.append(f"supply pin {name} has no shape")
        if arguments.supply_layer and pin["layers"] != {arguments.supply_layer}:
            faults.append(f"supply pin {name} is on {' '.join(sorted(pin['layers'])) or 'no layer'}, "
                          f"not only on {arguments.supply_layer}")

    print(f"lef pins: {arguments.lef} against {arguments.netlist}: {len(signals)} signal pins, "
          f"{len(ports)} ports, supplies {' '.join(sorted(supplies)) or 'none'}")
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    print(f"lef pins: {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
