#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {
    "C_UNIT": {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
}


class StitchError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ports = []
        self.pins = []
        self.ground = []
        self.coupling = []
        self.resistors = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.settings = {}
        self.names = {}
        self.ports = set()
        self.nets = {}
        self.read()

    def fail(self, number, message):
        raise StitchError(f"{self.path}:{number}: {message}")

    def read(self):
        section = "header"
        net = None
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                keyword = words[0]
                if section == "header":
                    if keyword not in ("*NAME_MAP", "*PORTS", "*D_NET"):
                        self.header.append(line.rstrip("\n"))
                        if len(words) >= 2:
                            self.settings[keyword[1:]] = words[1:]
                        continue
                    self.settle()
                if keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword == "*D_NET":
                    if net is not None:
                        self.fail(number, f"*D_NET {net.name} has no *END")
                    if len(words) != 3:
                        self.fail(number, "unreadable *D_NET line")
                    net = Net(self.name(words[1], number), self.value(words[2], number))
                    if net.name in self.nets:
                        self.fail(number, f"second *D_NET for {net.name}")
                    section = "net"
                elif keyword == "*END":
                    if net is None:
                        self.fail(number, "*END outside a *D_NET")
                    self.nets[net.name] = net
                    net = None
                    section = "between"
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        self.fail(number, f"{keyword} outside a *D_NET")
                    section = keyword[1:].lower()
                elif keyword.startswith("*") and section in ("header", "names", "ports", "between") \
                        and not keyword[1:].isdigit():
                    self.fail(number, f"{keyword} is not handled")
                elif section == "names":
                    if len(words) != 2 or not keyword[1:].isdigit():
                        self.fail(number, "unreadable name map line")
                    self.names[keyword] = words[1]
                elif section == "ports":
                    self.ports.add(self.name(keyword, number))
                elif section == "conn":
                    if keyword == "*P" and len(words) >= 3:
                        net.ports.append((self.name(words[1], number), words[2:]))
                    elif keyword == "*I" and len(words) >= 3:
                        net.pins.append((self.node(words[1], number), words[2:]))
                    else:
                        self.fail(number, f"unreadable connection in {net.name}")
                elif section == "cap" and len(words) == 3:
                    net.ground.append((self.node(words[1], number), self.value(words[2], number)))
                elif section == "cap" and len(words) == 4:
                    net.coupling.append((self.node(words[1], number), self.node(words[2], number),
                                         self.value(words[3], number)))
                elif section == "res" and len(words) == 4:
                    net.resistors.append((self.node(words[1], number), self.node(words[2], number),
                                          self.value(words[3], number)))
                else:
                    self.fail(number, f"unreadable line in {section} section: {line.strip()}")
        if net is not None:
            self.fail(number, f"*D_NET {net.name} has no *END")
        if section == "header":
            raise StitchError(f"{self.path}: no *D_NET")

    def settle(self):
        for key in ("DIVIDER", "DELIMITER", "BUS_DELIMITER", "C_UNIT", "R_UNIT"):
            if key not in self.settings:
                raise StitchError(f"{self.path}: no *{key} in the header")
        self.divider = self.settings["DIVIDER"][0]
        self.delimiter = self.settings["DELIMITER"][0]
        self.capacitance = self.unit("C_UNIT")
        self.resistance = self.unit("R_UNIT")

    def unit(self, key):
        words = self.settings[key]
        if len(words) != 2 or words[1].upper() not in UNITS[key]:
            raise StitchError(f"{self.path}: unknown *{key} {' '.join(words)}")
        return float(words[0]) * UNITS[key][words[1].upper()]

    def value(self, word, number):
        try:
            return float(word)
        except ValueError:
            self.fail(number, f"{word} is not a single value")

    def name(self, word, number):
        if word.startswith("*"):
            if word not in self.names:
                self.fail(number, f"unknown name index {word}")
            return self.names[word]
        return word

    # a node is (kind, owner, suffix): a port, a pin of an instance or a subnode of a net
    def node(self, word, number):
        if self.delimiter not in word:
            return ("port", self.name(word, number), None)
        owner, suffix = word.rsplit(self.delimiter, 1)
        owner = self.name(owner, number)
        if suffix.isdigit():
            return ("subnode", owner, suffix)
        return ("pin", owner, suffix)


def plain(name):
    return name.replace("\\", "")


def connected_ports(path, module):
    with open(path) as stream:
        text = stream.read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.MULTILINE)
    if start is None:
        raise StitchError(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise StitchError(f"{path}: module {module} has no endmodule")
    body = text[start.end():end]

    bits = {}
    for _, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.MULTILINE):
        for name in names.replace(",", " ").split():
            if high:
                step = 1 if int(low) <= int(high) else -1
                bits[name] = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
            else:
                bits[name] = [name]
    if not bits:
        raise StitchError(f"{path}: module {module} declares no ports")

    used = set()
    expressions = re.findall(r"\.\S+?\s*\(([^()]*)\)", body)
    expressions += re.findall(r"^\s*assign\s+([^;]+);", body, re.MULTILINE)
    for expression in expressions:
        for name, index in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*\])?", expression):
            if name not in bits:
                continue
            used.update([f"{name}[{index}]"] if index else bits[name])
    return used


class Writer:
    def __init__(self, top):
        self.divider = top.divider
        self.delimiter = top.delimiter
        self.capacitance = top.capacitance
        self.resistance = top.resistance

    def name(self, node, path, joins=None):
        if joins and node in joins:
            return joins[node]
        kind, owner, suffix = node
        if path is None:
            return owner if kind == "port" else f"{owner}{self.delimiter}{suffix}"
        if kind == "port":
            return f"{path}{self.delimiter}{owner}"
        return f"{path}{self.divider}{owner}{self.delimiter}{suffix}"


def stitch(top, bank, connected, instances, stream, table):
    writer = Writer(top)
    bank_port_nets = {}
    for net in bank.nets.values():
        for port, _ in net.ports:
            if plain(port) in bank_port_nets:
                raise StitchError(f"{bank.path}: port {port} in two nets")
            bank_port_nets[plain(port)] = net
    c_bank = bank.capacitance / writer.capacitance
    r_bank = bank.resistance / writer.resistance
    c_top = top.capacitance / writer.capacitance
    r_top = top.resistance / writer.resistance

    for line in top.header:
        stream.write(line + "\n")
    stream.write("\n")

    joined = 0
    reached = set()
    for net in top.nets.values():
        # A bank port that nothing inside the bank uses has no bank part.
        # The top's part alone is then the whole net, as the top's own
        # *D_NET gives it.
        bank_pins = [(owner, port, direction) for (kind, owner, port), direction in net.pins
                     if kind == "pin" and owner in instances and plain(port) in connected]
        if not bank_pins:
            continue
        reached.update(instance for instance, _, _ in bank_pins)

        parts = [(None, net, c_top, r_top, {})]
        pins = [(writer.name(node, None), direction) for node, direction in net.pins if node[1] not in instances]
        ports = list(net.ports)
        seen = set()
        for instance, port, direction in bank_pins:
            part = bank_port_nets.get(plain(port))
            if part is None:
                raise StitchError(f"{bank.path}: no *D_NET for port {port}, which {instance} connects to {net.name}")
            if (instance, part.name) in seen:
                raise StitchError(f"{net.name}: {instance} joins its net {part.name} twice")
            seen.add((instance, part.name))
            if len(part.ports) != 1:
                raise StitchError(f"{bank.path}: net {part.name} has {len(part.ports)} ports")
            port_node = ("port", part.ports[0][0], None)
            if not any(node == port_node for node, _ in part.ground) and \
                    not any(port_node in (first, second) for first, second, _ in part.resistors):
                raise StitchError(f"{bank.path}: net {part.name} has no node for its port {port}")
            top_node = ("pin", instance, port)
            if not any(node == top_node for node, _ in net.ground) and \
                    not any(top_node in (first, second) for first, second, _ in net.resistors):
                raise StitchError(f"{top.path}: net {net.name} has no node for {instance}{top.delimiter}{port}")
            # The bank's port node takes the name of the top's node at the
            # bank pin, which joins the parts, whatever the escaping of the
            # bus bit in either file.
            joins = {port_node: writer.name(top_node, None)}
            parts.append((instance, part, c_bank, r_bank, joins))
            pins += [(writer.name(node, instance), direction) for node, direction in part.pins]
        leaf_drivers = [pin for pin, direction in pins if direction[0] in ("O", "B")] + \
            [port for port, direction in ports if direction[0] in ("I", "B")]
        if len(leaf_drivers) != 1:
            raise StitchError(f"{net.name}: {len(leaf_drivers)} drivers across the bank boundary ({' '.join(leaf_drivers)})")

        ground = {}
        resistors = []
        total = 0.0
        for instance, part, c_scale, r_scale, joins in parts:
            total += part.total * c_scale
            own = {node for node, _ in part.ground}
            own.update(node for node, _ in part.pins)
            own.update(("port", port, None) for port, _ in part.ports)
            for first, second, _ in part.resistors:
                own.update((first, second))
            for node, value in part.ground:
                key = writer.name(node, instance, joins)
                ground[key] = ground.get(key, 0.0) + value * c_scale
            # Coupling is grounded at the node on this net, as the timer does
            # without -keep_capacitive_coupling. Left to the timer, a coupling
            # cap at a bank node would be lost, since it grounds one only at
            # nodes of the *D_NET's own net, not of the bank's net below it.
            for first, second, value in part.coupling:
                if first in own or first[:2] == ("subnode", part.name):
                    node = first
                elif second in own or second[:2] == ("subnode", part.name):
                    node = second
                else:
                    raise StitchError(f"{part.name}: coupling between {first[1]} and {second[1]} touches neither side of the net")
                key = writer.name(node, instance, joins)
                ground[key] = ground.get(key, 0.0) + value * c_scale
            for first, second, value in part.resistors:
                resistors.append((writer.name(first, instance, joins), writer.name(second, instance, joins), value * r_scale))
        written = sum(ground.values())
        if abs(written - total) > 1e-3 * total + 1e-18 / writer.capacitance:
            raise StitchError(f"{net.name}: capacitance {written:.6g} differs from the sum of totals {total:.6g}")

        # The timer files a hierarchical net's parasitics under its highest
        # net, so the joined net takes the top's name even where a bank
        # drives it. Under the bank's name it would be read and never used.
        stream.write(f"*D_NET {net.name} {total:.6g}\n*CONN\n")
        for port, direction in ports:
            stream.write(f"*P {port} {' '.join(direction)}\n")
        for pin, direction in pins:
            stream.write(f"*I {pin} {' '.join(direction)}\n")
        stream.write("*CAP\n")
        for index, (node, value) in enumerate(ground.items(), 1):
            stream.write(f"{index} {node} {value:.6g}\n")
        stream.write("*RES\n")
        for index, (first, second, value) in enumerate(resistors, 1):
            stream.write(f"{index} {first} {second} {value:.6g}\n")
        stream.write("*END\n\n")

        femto = writer.capacitance / 1e-15
        parts_text = " ".join(f"{instance}/{plain(port)}={part.total * c_scale * femto:.6g}"
                              for (instance, part, c_scale, _, _), (_, port, _) in zip(parts[1:], bank_pins))
        table.write(f"{plain(net.name)}\t{plain(leaf_drivers[0])}\t{net.total * c_top * femto:.6g}\t{parts_text}\t{total * femto:.6g}\n")
        joined += 1
    missing = sorted(set(instances) - reached)
    if missing:
        raise StitchError(f"{top.path}: no net reaches a pin of {' '.join(missing)}")
    return joined


def main():
    parser = argparse.ArgumentParser(description="join the top's and the bank's parasitics of every net that crosses a bank boundary")
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--bank", required=True, help="the bank's SPEF")
    parser.add_argument("--bank-netlist", required=True, help="the bank's netlist")
    parser.add_argument("--bank-module", default="tsf_bank")
    parser.add_argument("--instances", required=True, nargs="+", help="bank instances in the top")
    parser.add_argument("--out", required=True, help="SPEF of the joined nets")
    parser.add_argument("--table", required=True, help="table of the joined nets and their parts")
    arguments = parser.parse_args()
    try:
        top = Spef(arguments.top)
        bank = Spef(arguments.bank)
        connected = connected_ports(arguments.bank_netlist, arguments.bank_module)
        with open(arguments.out, "w") as stream, open(arguments.table, "w") as table:
            table.write("net\tdriver\ttop_part_ff\tbank_parts_ff\ttotal_ff\n")
            joined = stitch(top, bank, connected, set(arguments.instances), stream, table)
    except (StitchError, OSError) as error:
        print(f"spef stitch: {error}", file=sys.stderr)
        return 2
    print(f"spef stitch: {joined} nets joined across the boundary of {' '.join(arguments.instances)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
