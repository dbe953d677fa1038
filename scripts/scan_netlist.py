"""Structural Verilog reader and scan chain tracer for the scan shift check."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole net or port, most significant first."""
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def expression_bits(module, tokens):
    """Bits of a connection, most significant first; constants as '0' or '1'."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            bits.extend(digits.rjust(int(width), "0")[-int(width):])
            position += 1
            continue
        if re.fullmatch(r"\d+'.*", token):
            raise NetlistError(f"{module.name}: constant {token} is not binary")
        name = token
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            bits.append(f"{name}[{tokens[position + 2]}]")
            position += 4
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            raise NetlistError(f"{module.name}: part select of {name} is not read")
        bits.extend(module.bits(name))
        position += 1
    return bits


def read_netlist(path):
    with open(path, encoding="utf-8") as stream:
        text = strip_comments(stream.read())
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(found.group(1))
        module.order = [name.strip() for name in found.group(2).split(",") if name.strip()]
        for statement in found.group(3).split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                width = None
                rest = tokens[1:]
                if rest[:1] == ["["]:
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in (token for token in rest if token != ","):
                    if width:
                        module.widths[name] = width
                    if head != "wire":
                        module.ports[name] = head
            elif head == "assign":
                equal = tokens.index("=")
                left = expression_bits(module, tokens[1:equal])
                right = expression_bits(module, tokens[equal + 1:])
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.assigns.extend(zip(left, right))
            elif len(tokens) > 2 and tokens[2] == "(":
                module.instances.append((head, tokens[1], connections(module, tokens[3:])))
            else:
                raise NetlistError(f"{path}: unread statement in {module.name}: {' '.join(tokens[:6])}")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def connections(module, tokens):
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        depth = 0
        start = position + 3
        end = start
        while end < len(tokens):
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        pins[pin] = expression_bits(module, tokens[start:end])
        position = end + 1
    return pins


class Tracer:
    """Follows each scan output back to the scan input that feeds it."""

    def __init__(self, modules, outputs_of):
        self.modules = modules
        self.outputs_of = outputs_of
        self.chains = {}

    def output_pins(self, cell):
        if cell in self.modules:
            return {name for name, direction in self.modules[cell].ports.items() if direction == "output"}
        outputs = self.outputs_of(cell)
        if outputs is None:
            raise NetlistError(f"no model gives the pins of {cell}")
        return outputs

    def drivers(self, module):
        found = {}
        for cell, name, pins in module.instances:
            outputs = self.output_pins(cell)
            for pin, bits in pins.items():
                if pin in outputs:
                    for index, bit in enumerate(reversed(bits)):
                        found[bit] = (cell, name, pin, index, pins)
        for left, right in module.assigns:
            found[left] = ("assign", None, None, None, right)
        return found

    def trace(self, module_name):
        """[(start, flops, inversions, end)] a chain: start is the scan input index that
        reaches the chain's scan output, or None where the path ends at the net end."""
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        if module.ports.get("scan_in") != "input" or module.ports.get("scan_out") != "output":
            raise NetlistError(f"{module_name} has no scan_in and scan_out ports")
        drivers = self.drivers(module)
        result = []
        for chain in range(len(module.bits("scan_out"))):
            net = f"scan_out[{chain}]"
            flops = []
            inversions = 0
            seen = set()
            start = None
            while net not in seen:
                seen.add(net)
                port = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if port:
                    start = int(port.group(1))
                    break
                if net not in drivers:
                    break
                cell, name, pin, index, pins = drivers[net]
                if cell == "assign":
                    net = pins
                elif cell in self.modules and pin == "scan_out":
                    inner_start, inner_flops, inner_inversions, _ = self.trace(cell)[index]
                    if inner_start is None:
                        break
                    flops = [f"{name}/{flop}" for flop in inner_flops] + flops
                    inversions += inner_inversions
                    net = list(reversed(pins["scan_in"]))[inner_start]
                elif cell.startswith("SDF") and pin == "QN":
                    flops.insert(0, name)
                    inversions += 1
                    net = pins["SI"][0]
                elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                    net = pins["A"][0]
                elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                    inversions += 1
                    net = pins["A"][0]
                else:
                    break
            result.append((start, flops, inversions, net))
        self.chains[module_name] = result
        return result
