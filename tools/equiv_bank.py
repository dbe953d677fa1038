#!/usr/bin/env python3
"""Prove a bank netlist from the layout flow equal to the RTL with eqcheck.

eqcheck refuses paths through symbolic links and inputs in its own folder,
so the job runs in the real build folder with its inputs one folder below.
With --via, the synthesized netlist is proved equal to the RTL first and the
layout's netlist equal to it, which eqcheck settles in minutes where the
direct search on the gated SRAM clocks gave no answer.
"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["RVT", "LVT", "SLVT"]


def strip_scan_outputs(source, target):
    text = open(source, encoding="ascii").read()
    header = re.search(r"module\s+tsf_bank\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("equiv: no tsf_bank module in " + source)
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        raise SystemExit("equiv: tsf_bank has no scan_out port in " + source)
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[7:0\]\s+)scan_out\s*;", r"wire \1scan_out;", text, count=1)
    if count != 1:
        raise SystemExit("equiv: no scan_out declaration in " + source)
    with open(target, "w", encoding="ascii") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--files", required=True, help="RTL file list, one a line")
    parser.add_argument("--stages", help="synthesis stages, as hints")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="3000")
    parser.add_argument("--via", help="synthesized netlist, proved against the RTL first")
    arguments = parser.parse_args()

    libraries = []
    for group in CELL_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(arguments.kit, "lib/NLDM",
                                                  f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")))
            if len(found) != 1:
                raise SystemExit(f"equiv: expected one {group} {flavour} SS library, found {len(found)}")
            libraries.append(os.path.realpath(found[0]))
    macros = [os.path.realpath(os.path.join(arguments.kit, "lib/NLDM", name))
              for name in ("fakeram_256x64.lib", "fakeram7_256x32.lib")]
    sources = [os.path.realpath(line.strip()) for line in open(arguments.files) if line.strip()]

    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    strip_scan_outputs(arguments.netlist, os.path.join(inputs, "net.v"))

    reference = ["gatesyn", "ref", "--top", "tsf_bank", "--threads", arguments.threads,
                 "--remove-port", "scan_out", "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "findings.txt")]
    for library in libraries + macros:
        reference += ["--lib", library]
    result = subprocess.run(reference + sources)
    if result.returncode != 0:
        print("equiv: the reference could not be written", file=sys.stderr)
        return result.returncode or 1

    hints = []
    if arguments.stages and os.path.isdir(arguments.stages):
        shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    findings = open(os.path.join(inputs, "findings.txt")).read().split()
    unknowns = any(kind in findings for kind in ("x", "undriven", "full_case", "parallel_case"))

    steps = [("ref.v", "net.v", unknowns, hints)]
    if arguments.via:
        strip_scan_outputs(arguments.via, os.path.join(inputs, "synth.v"))
        steps = [("ref.v", "synth.v", unknowns, hints), ("synth.v", "net.v", False, [])]

    for number, (golden, candidate, golden_x, step_hints) in enumerate(steps):
        job = [
            "input_paths:",
            f"  - ['in/{golden}', 'in/ref.v.boxes']",
            f"  - ['in/{candidate}', 'in/ref.v.boxes']",
            "verilog_design1_top: 'tsf_bank'",
            "verilog_design2_top: 'tsf_bank'",
            "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries + macros) + "]",
            "mode: replace",
            "golden_x: " + ("dont_care" if golden_x else "free"),
            "coarse_cells: true",
            "clock: ['clk']",
            "constants: {scan_en: 0}",
            f"threads: {arguments.threads}",
            f"budget_wall_s: {arguments.wall}",
            f"report_json: report_{number}.json",
            f"log_file: eqcheck_{number}.log",
        ]
        if step_hints:
            job.append("hints: [" + ", ".join(f"'{hint}'" for hint in step_hints) + "]")
        name = f"job_{number}.yaml"
        with open(os.path.join(work, name), "w") as stream:
            stream.write("\n".join(job) + "\n")

        result = subprocess.run(["eqcheck", "--config", name], cwd=work)
        if result.returncode != 0:
            print(f"equiv: eqcheck ended with {result.returncode} on {candidate} against {golden}; "
                  "only 0 is a proof", file=sys.stderr)
            return result.returncode
        print(f"equiv: {candidate} proved equal to {golden}")
    print("equiv: netlist proved equal to the RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
