#!/usr/bin/env python3
"""Write the aged corners' Liberty from the installed ASAP7 kit.

A table that cannot be read stops the run, so that no corner is written
from a partly scaled library.
"""

import argparse
import gzip
import multiprocessing
import os
import re
import sys

AGING = 1.05

CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CELL_FLAVOURS = ["RVT", "LVT", "SLVT"]
CELL_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}

# typical-only views, so the same view is aged for every corner
SRAM_VIEWS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeram7_64x256"]

CORNERS = {"SS_aged": "SS", "FF_aged": "FF"}

SCALED = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
GROUP_HEAD = re.compile(r"^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$")
VALUES_HEAD = re.compile(r"^\s*values\s*\(")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class GradeError(Exception):
    pass


def kit_sources(kit, corner):
    names = []
    for group in CELL_GROUPS:
        for flavour in CELL_FLAVOURS:
            stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{CELL_DATES[group]}.lib"
            if group == "SEQ":
                names.append(stem)
            else:
                names.append(stem + ".gz")
    names += [f"{view}.lib" for view in SRAM_VIEWS]
    return [os.path.join(kit, name) for name in names]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="ascii") as stream:
        return stream.read()


def scale_values(text, where):
    """Scale the numbers of one values (...) statement and keep its layout."""
    start = text.index("(")
    end = text.rindex(")")
    body = text[start + 1:end]
    rows = re.findall(r'"([^"]*)"', body)
    leftover = re.sub(r'"[^"]*"', "", body).replace("\\", "").replace(",", "").strip()
    if not rows or leftover:
        raise GradeError(f"{where}: values are not a list of quoted rows")

    def scaled_row(match):
        numbers = [item.strip() for item in match.group(1).split(",")]
        for number in numbers:
            if not NUMBER.match(number):
                raise GradeError(f"{where}: '{number}' is not a number")
        return '"' + ", ".join(f"{float(number) * AGING:.6g}" for number in numbers) + '"'

    return text[:start + 1] + re.sub(r'"([^"]*)"', scaled_row, body) + text[end:]


def grade_text(text, name):
    lines = text.split("\n")
    output = []
    depth = 0
    table = None
    table_depth = None
    table_values = 0
    pending = None
    scaled = 0
    for number, line in enumerate(lines, 1):
        where = f"{name}:{number}"
        if pending is not None:
            pending.append(line)
            joined = "\n".join(pending)
            if joined.count("(") == joined.count(")"):
                output.append(scale_values(joined, where))
                pending = None
                table_values += 1
            continue
        head = GROUP_HEAD.match(line)
        if table is not None and VALUES_HEAD.match(line):
            if line.count("(") == line.count(")"):
                output.append(scale_values(line, where))
                table_values += 1
            else:
                pending = [line]
            continue
        if head and head.group(1) in SCALED:
            if table is not None:
                raise GradeError(f"{where}: table {head.group(1)} inside {table}")
            table = head.group(1)
            table_depth = depth
            table_values = 0
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise GradeError(f"{where}: unbalanced braces")
        if table is not None and depth == table_depth:
            if table_values != 1:
                raise GradeError(f"{where}: table {table} has {table_values} values statements")
            table = None
            scaled += 1
        output.append(line)
    if pending is not None or table is not None or depth != 0:
        raise GradeError(f"{name}: file ends inside a group or a values statement")
    heads = len(re.findall(r"\b(?:%s)\s*\(" % "|".join(SCALED), text))
    if scaled == 0 or scaled != heads:
        raise GradeError(f"{name}: scaled {scaled} tables of {heads} delay and transition groups")
    return "\n".join(output), scaled


def grade_file(job):
    source, target = job
    name = os.path.basename(source)
    text, scaled = grade_text(read_text(source), name)
    with open(target + ".part", "w", encoding="ascii") as stream:
        stream.write(text)
    os.replace(target + ".part", target)
    return name, scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", default="build/grade")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--input", help="grade this one library into --out and stop")
    arguments = parser.parse_args()

    jobs = []
    if arguments.input:
        os.makedirs(arguments.out, exist_ok=True)
        target = os.path.join(arguments.out, os.path.basename(arguments.input).removesuffix(".gz"))
        jobs.append((arguments.input, target))
    else:
        for corner, kit_corner in CORNERS.items():
            folder = os.path.join(arguments.out, corner)
            os.makedirs(folder, exist_ok=True)
            for source in kit_sources(arguments.kit, kit_corner):
                if not os.path.isfile(source):
                    print(f"grade: missing kit library {source}", file=sys.stderr)
                    return 1
                jobs.append((source, os.path.join(folder, os.path.basename(source).removesuffix(".gz"))))

    try:
        with multiprocessing.Pool(arguments.jobs) as pool:
            results = pool.map(grade_file, jobs)
    except GradeError as error:
        print(f"grade: {error}", file=sys.stderr)
        return 1
    total = 0
    for name, scaled in results:
        total += scaled
    print(f"grade: {len(results)} libraries, {total} tables scaled by {AGING}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
