#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's final netlist."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_netlist import NetlistError, Tracer, read_netlist  # noqa: E402

FLAVOURS = ("L", "SL")
PERIOD_NS = 10


class CheckError(Exception):
    pass


def model_outputs(paths):
    """Output pin names of every module in the cell and macro models."""
    outputs = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as stream:
            text = re.sub(r"//[^\n]*", "", stream.read())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            found = set()
            for declaration in re.findall(r"\boutput\b(.*?)(?=[;)]|\binput\b|\boutput\b)", body, re.S):
                words = re.sub(r"\[[^\]]*\]", " ", declaration).replace(",", " ").split()
                found.update(word for word in words if word not in ("logic", "reg", "wire", "signed"))
            outputs[name] = found
    return outputs


SEQUENTIAL = (
    (r"SDFH", "QN", "  always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFL", "QN", "  always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFHQN", "QN", "  always @(posedge CLK) QN <= ~D;"),
    (r"DFFHQ", "Q", "  always @(posedge CLK) Q <= D;"),
    (r"DFFLQN", "QN", "  always @(negedge CLK) QN <= ~D;"),
    (r"DFFLQ", "Q", "  always @(negedge CLK) Q <= D;"),
    (r"DHL", "Q", "  always @* if (CLK) Q = D;"),
    (r"DLL", "Q", "  always @* if (!CLK) Q = D;"),
    (r"ICG", None, "  reg enable;\n  always @* if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;"),
)


def sequential_models(kit_file, folder):
    """Flip-flops, latches and clock gates written with nonblocking updates.

    The kit's models build them from UDP tables, which the simulator evaluates
    in the same region as the clock tree's buffers, so a flip-flop behind a
    later buffer took the new value of the one before it and the chains
    shifted two places in one edge."""
    with open(kit_file, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    lines = []
    for name, ports in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)", text, re.M):
        for family, stored, body in SEQUENTIAL:
            if name.startswith(family):
                break
        else:
            continue
        port_names = [port.strip() for port in ports.split(",")]
        for flavour in ("R",) + FLAVOURS:
            lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(port_names)});")
            for port in port_names:
                if port == stored:
                    lines.append(f"  output reg {port};")
                elif port in ("Q", "QN", "GCLK"):
                    lines.append(f"  output {port};")
                else:
                    lines.append(f"  input {port};")
            lines.append(body)
            lines.append("endmodule")
            lines.append("")
    path = os.path.join(folder, "sequential_cells.v")
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines))
    return path


def flavour_models(kit_models, folder):
    """Run-time copies of the kit's RVT models under the LVT and SLVT cell names,
    with the sequential cells written afresh."""
    files = sorted(glob.glob(os.path.join(kit_models, "*.v")))
    sequential = [path for path in files if "_SEQ_" in os.path.basename(path)]
    if len(sequential) != 1:
        raise CheckError(f"expected one sequential cell model file in {kit_models}")
    files = [path for path in files if path not in sequential and os.path.basename(path) != "dff.v"]
    copies = []
    for flavour in FLAVOURS:
        for path in files:
            with open(path, encoding="utf-8", errors="replace") as stream:
                text = stream.read()
            copy = os.path.join(folder, f"{flavour}_{os.path.basename(path)}")
            with open(copy, "w", encoding="utf-8") as stream:
                stream.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            copies.append(copy)
    return files + copies + [sequential_models(sequential[0], folder)]


def register_count(modules, name):
    """Scan flip-flops and other flip-flops in a module and the blocks below it."""
    scan = other = 0
    for cell, _, _ in modules[name].instances:
        if cell in modules:
            inner = register_count(modules, cell)
            scan += inner[0]
            other += inner[1]
        elif cell.startswith("SDF"):
            scan += 1
        elif cell.startswith("DFF"):
            other += 1
    return scan, other


def write_bench(module, arguments, cycles, folder):
    chains = len(module.bits("scan_out"))
    holds = dict(item.split("=", 1) for item in arguments.hold)
    lines = ["`timescale 1ns/1ps", "module scan_bench;", f"  logic [{chains - 1}:0] stimulus [0:{cycles - 1}];",
             f"  logic [{chains - 1}:0] scan_in = '0;", f"  wire [{chains - 1}:0] scan_out;", "  logic clock = 1'b0;",
             "  integer cycle;", "  integer record;"]
    connections = []
    for port in module.order:
        direction = module.ports.get(port)
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input" and port in arguments.clocks:
            connections.append(f".{port}(clock)")
        elif direction == "input" and port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif direction == "input" and port in holds:
            connections.append(f".{port}(1'b{holds.pop(port)})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    if holds:
        raise CheckError(f"{module.name} has no input {', '.join(holds)}")
    missing = [clock for clock in arguments.clocks if module.ports.get(clock) != "input"]
    if missing:
        raise CheckError(f"{module.name} has no clock input {', '.join(missing)}")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines += [
        "",
        f"  always #{PERIOD_NS // 2} clock = ~clock;",
        "",
        "  initial begin",
        '    $readmemb("stimulus.txt", stimulus);',
        '    record = $fopen("response.txt", "w");',
        "    for (cycle = 0; cycle < " + str(cycles) + "; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        '      $fdisplay(record, "%b", scan_out);',
        "      scan_in = stimulus[cycle];",
        "    end",
        "    $fclose(record);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(folder, "scan_bench.sv")
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def simulate(arguments, sources, folder):
    build = os.path.join(folder, "obj")
    command = arguments.verilator.split() + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_bench",
        "-j", str(arguments.threads), "--Mdir", build, "-o", "scan_bench"] + sources
    with open(os.path.join(folder, "build.log"), "w", encoding="utf-8") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False).returncode != 0:
            raise CheckError(f"the simulator's build failed, see {folder}/build.log")
    with open(os.path.join(folder, "run.log"), "w", encoding="utf-8") as log:
        status = subprocess.run([os.path.abspath(os.path.join(build, "scan_bench")), f"+verilator+seed+{arguments.seed}",
                                 "+verilator+rand+reset+2"], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                check=False).returncode
    if status != 0:
        raise CheckError(f"the simulation ended with status {status}, see {folder}/run.log")


def follow(response, stimulus, index, cycles):
    """Which scan input, through how many flip-flops, the output of a chain repeats."""
    tail = "".join(response[cycle][index] for cycle in range(cycles - 64, cycles))
    for other in range(len(stimulus[0])):
        column = "".join(str(bits[other]) for bits in stimulus)
        for flip, text in ((0, column), (1, column.translate(str.maketrans("01", "10")))):
            position = text.find(tail)
            if position >= 0:
                polarity = "inverted" if flip else "true"
                return f", the output follows scan_in[{other}] through {cycles - 64 - position} flip-flops, {polarity}"
    return ", the output follows no scan input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", nargs="+", required=True, help="final netlists: the level's and its blocks'")
    parser.add_argument("--macro-models", nargs="*", default=[], help="simulation models of the SRAMs")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's standard-cell models")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock inputs, all run at the shift rate")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE for inputs held through the shift")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        for stale in ("response.txt", "stimulus.txt"):
            if os.path.exists(os.path.join(arguments.out, stale)):
                os.remove(os.path.join(arguments.out, stale))
        modules = {}
        for path in arguments.netlist:
            modules.update(read_netlist(path))
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        models = flavour_models(arguments.kit_models, arguments.out)
        outputs = model_outputs(models + arguments.macro_models)
        tracer = Tracer(modules, outputs.get)
        chains = tracer.trace(arguments.top)
        scan_registers, other_registers = register_count(modules, arguments.top)
    except (CheckError, NetlistError, OSError) as error:
        print(f"scan_shift: cannot check: {error}", file=sys.stderr)
        return 2

    faults = []
    chained = 0
    for index, (start, flops, inversions, end) in enumerate(chains):
        chained += len(flops)
        polarity = "inverting" if inversions % 2 else "true"
        if start is None:
            faults.append(f"chain {index}: scan_out[{index}] traces back to {end}, not to a scan input")
        elif start != index:
            faults.append(f"chain {index}: scan_out[{index}] traces back to scan_in[{start}]")
        print(f"scan {arguments.top} chain {index}: {len(flops)} flip-flops, {polarity}, from "
              f"{'scan_in[%d]' % start if start is not None else end}")
    if chained != scan_registers:
        faults.append(f"{scan_registers} scan flip-flops in {arguments.top}, {chained} on its chains")

    cycles = 2 * max(len(flops) for _, flops, _, _ in chains) + 64
    generator = random.Random(arguments.seed)
    width = len(chains)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    try:
        with open(os.path.join(arguments.out, "stimulus.txt"), "w", encoding="ascii") as stream:
            for bits in stimulus:
                stream.write("".join(str(bit) for bit in reversed(bits)) + "\n")
        bench = write_bench(modules[arguments.top], arguments, cycles, arguments.out)
        simulate(arguments, [bench] + models + arguments.macro_models + arguments.netlist, arguments.out)
        with open(os.path.join(arguments.out, "response.txt"), encoding="ascii") as stream:
            response = [line.strip()[::-1] for line in stream if line.strip()]
        if len(response) != cycles or any(len(line) != width for line in response):
            raise CheckError(f"the response has {len(response)} lines, {cycles} expected")
    except (CheckError, OSError) as error:
        print(f"scan_shift: cannot check: {error}", file=sys.stderr)
        return 2

    for index, (start, flops, inversions, _) in enumerate(chains):
        length = len(flops)
        flip = inversions % 2
        misses = []
        for cycle in range(length, cycles):
            expected = stimulus[cycle - length][index] ^ flip
            if response[cycle][index] != str(expected):
                misses.append(cycle)
        if not misses:
            print(f"scan {arguments.top} chain {index}: shifted {cycles - length} bits through, all as predicted")
            continue
        found = follow(response, stimulus, index, cycles)
        faults.append(f"chain {index}: {len(misses)} of {cycles - length} bits wrong, first at cycle {misses[0]}{found}")

    for fault in faults:
        print(f"FAIL scan {arguments.top} {fault}")
    if faults:
        return 1
    print(f"scan {arguments.top}: {width} chains, {chained} flip-flops, every chain shifts as predicted; "
          f"{other_registers} flip-flops without scan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
