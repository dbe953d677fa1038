#!/usr/bin/env python3
"""Compare the netlists of both levels from a reference commit's RTL and the
work tree's, and prove any that differ equal to the reference RTL.

Both runs take the work tree's synthesis scripts and constraints, so only the
RTL differs. eqcheck refuses paths through symbolic links and inputs in its
own folder, so each job runs in a real folder with its inputs one folder below.
"""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
BANK_FLAVOURS = ["RVT", "LVT", "SLVT"]
TOP_FLAVOURS = ["RVT", "LVT"]
TOP_MACROS = ["fakeram7_128x64.lib", "fakeram7_64x256.lib"]
# the functional mode of the bank, as its layout reads it
BANK_SDC = ["constraints/tsf_bank.sdc", "constraints/tsf_bank_scan_quiet.sdc"]


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def design_files(tree, design, skip_bank=False):
    files = json.load(open(os.path.join(tree, "designs", design + ".json")))["files"]
    return [os.path.join(tree, name) for name in files if not (skip_bank and name.startswith("rtl/bank/"))]


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"compare: {command[0]} ended with {result.returncode}, see {log}")


def synthesize(label, tree, out, arguments):
    folder = os.path.join(out, label)
    bank = os.path.join(folder, "bank")
    top = os.path.join(folder, "top")
    for path in (bank, top):
        os.makedirs(path, exist_ok=True)
    with open(os.path.join(bank, "files.txt"), "w") as stream:
        stream.write("\n".join(design_files(tree, "tsf_bank")) + "\n")
    with open(os.path.join(top, "files.txt"), "w") as stream:
        stream.write("\n".join(design_files(tree, "torrent_sf", skip_bank=True)) + "\n")

    run(["gatesyn", "--run-record", os.path.join(bank, "run-record.json"), "tools/synth_bank.tcl", bank,
         os.path.join(bank, "files.txt"), " ".join(BANK_SDC), arguments.lib_dir, arguments.kit, str(arguments.threads)],
        os.path.join(bank, "synth.log"), cwd=arguments.work_tree)
    run(["gatesyn", "--run-record", os.path.join(top, "run-record.json"), "tools/synth_top.tcl", top,
         os.path.join(top, "files.txt"), "constraints/torrent_sf.sdc", arguments.lib_dir, arguments.bank_lib,
         str(arguments.threads)],
        os.path.join(top, "synth.log"), cwd=arguments.work_tree)
    return {"tsf_bank": os.path.join(bank, "tsf_bank.v"), "torrent_sf": os.path.join(top, "torrent_sf.v")}


def prove_bank(netlist, reference_tree, out, arguments):
    files = os.path.join(out, "reference", "bank_files.txt")
    with open(files, "w") as stream:
        stream.write("\n".join(design_files(reference_tree, "tsf_bank")) + "\n")
    command = [sys.executable, "tools/equiv_bank.py", "--kit", arguments.kit, "--threads", str(arguments.threads),
               "--netlist", netlist, "--files", files, "--stages", os.path.join(out, "work", "bank", "stages"),
               "--work", os.path.join(out, "equiv_bank")]
    return subprocess.run(command, cwd=arguments.work_tree).returncode


def prove_top(netlist, reference_tree, out, arguments):
    work = os.path.join(out, "equiv_top")
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(netlist, os.path.join(inputs, "net.v"))
    shutil.copytree(os.path.join(out, "work", "top", "stages"), os.path.join(inputs, "stages"))

    libraries = []
    for group in CELL_GROUPS:
        for flavour in TOP_FLAVOURS:
            found = [name for name in sorted(os.listdir(arguments.lib_dir))
                     if name.startswith(f"asap7sc7p5t_{group}_{flavour}_")]
            libraries += [os.path.realpath(os.path.join(arguments.lib_dir, name)) for name in found]
    libraries += [os.path.realpath(os.path.join(arguments.lib_dir, name)) for name in TOP_MACROS]
    libraries.append(os.path.realpath(arguments.bank_lib))

    reference = ["gatesyn", "ref", "--top", "torrent_sf", "--threads", str(arguments.threads),
                 "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "findings.txt")]
    for library in libraries:
        reference += ["--lib", library]
    result = subprocess.run(reference + design_files(reference_tree, "torrent_sf", skip_bank=True))
    if result.returncode != 0:
        print("compare: the top's reference could not be written", file=sys.stderr)
        return result.returncode or 1

    findings = open(os.path.join(inputs, "findings.txt")).read().split()
    unknowns = any(kind in findings for kind in ("x", "undriven", "full_case", "parallel_case"))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'torrent_sf'",
        "verilog_design2_top: 'torrent_sf'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: " + ("dont_care" if unknowns else "free"),
        "coarse_cells: true",
        "clock: ['clk', 'hclk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "hints: ['in/stages']",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")
    return subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="commit whose RTL is the reference")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work-tree", default=os.getcwd())
    parser.add_argument("--lib-dir", default="build/grade/SS_aged")
    parser.add_argument("--bank-lib", default="build/bank/views/tsf_bank_SS_aged.lib")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", default="3000")
    parser.add_argument("--prove", action="store_true", help="run eqcheck on identical netlists too")
    arguments = parser.parse_args()

    arguments.work_tree = os.path.realpath(arguments.work_tree)
    arguments.lib_dir = os.path.realpath(arguments.lib_dir)
    arguments.bank_lib = os.path.realpath(arguments.bank_lib)
    out = os.path.realpath(arguments.out)
    reference_tree = os.path.join(out, "reference", "tree")
    shutil.rmtree(os.path.join(out, "reference"), ignore_errors=True)
    os.makedirs(reference_tree)
    archive = subprocess.run(["git", "archive", arguments.reference, "rtl", "designs"], cwd=arguments.work_tree,
                             stdout=subprocess.PIPE, check=True)
    subprocess.run(["tar", "-x", "-C", reference_tree], input=archive.stdout, check=True)

    netlists = {
        "reference": synthesize("reference", reference_tree, out, arguments),
        "work": synthesize("work", arguments.work_tree, out, arguments),
    }

    status = 0
    for design, prove in (("tsf_bank", prove_bank), ("torrent_sf", prove_top)):
        old = netlists["reference"][design]
        new = netlists["work"][design]
        same = digest(old) == digest(new)
        print(f"compare: {design} netlists {'identical' if same else 'differ'} "
              f"(reference {digest(old)[:16]}, work tree {digest(new)[:16]})")
        if same and not arguments.prove:
            continue
        result = prove(new, reference_tree, out, arguments)
        print(f"compare: eqcheck on {design} ended with {result}; only 0 is a proof")
        if result != 0:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
