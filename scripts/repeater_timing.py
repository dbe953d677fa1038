#!/usr/bin/env python3
"""Samples of the repeater census for the layout tool, and the timing that it reports on them."""

import argparse
import csv
import random
import re
import statistics
import sys
from pathlib import Path

REMOVABLE = re.compile(r"^(BUF|HB)")


def read_cells(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "class" not in rows[0]:
        raise ValueError(f"{path}: no cells of the census")
    return rows


def groups(cells, smallest):
    found = {}
    for cell in cells:
        found.setdefault((cell["class"], cell["row"]), []).append(cell)
    return {key: value for key, value in sorted(found.items()) if len(value) >= smallest}


def slug(key):
    return re.sub(r"[^a-z0-9]+", "_", f"{key[0]} {key[1]}".lower()).strip("_")


def select(arguments):
    cells = read_cells(arguments.cells)
    chosen = groups(cells, arguments.smallest)
    if not chosen:
        raise ValueError(f"no group of {arguments.smallest} cells or more")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    generator = random.Random(arguments.seed)
    with open(out / "sample.tsv", "w") as stream:
        stream.write("instance\troot\tclass\trow\tstage\tmaster\n")
        for key, members in chosen.items():
            members = sorted(members, key=lambda cell: cell["instance"])
            for cell in generator.sample(members, min(arguments.sample, len(members))):
                stream.write("\t".join(cell[field] for field in ("instance", "root", "class", "row", "stage", "master")) + "\n")
    for key, members in chosen.items():
        names = [cell["instance"] for cell in members if REMOVABLE.match(cell["master"])]
        if names:
            (out / f"remove_{slug(key)}.txt").write_text("\n".join(names) + "\n")
    return 0


def read_result(path):
    figures = {}
    cells = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["kind", "name"]:
            raise ValueError(f"{path}: not a timing result")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                cells[fields[1]] = dict(zip(header[2:], fields[2:]))
            else:
                figures[(fields[0], fields[1])] = fields[2]
    if ("before", "setup_wns") not in figures:
        raise ValueError(f"{path}: the session did not finish")
    return figures, cells


def median(values):
    values = [float(value) for value in values if value != "-"]
    return f"{statistics.median(values):.1f}" if values else "-"


def least(values):
    values = [float(value) for value in values if value != "-"]
    return f"{min(values):.1f}" if values else "-"


def summary(arguments):
    folder = Path(arguments.dir)
    with open(folder / "sample.tsv", newline="") as stream:
        sample = list(csv.DictReader(stream, delimiter="\t"))
    _, timed = read_result(folder / "sample.result.tsv")
    missing = [cell["instance"] for cell in sample if cell["instance"] not in timed]
    if missing:
        raise ValueError(f"{len(missing)} sampled cells were not timed, such as {missing[0]}")
    print(f"{arguments.level}: sampled cells on the final layout (ps, wires estimated on the placement)")
    print()
    print("| net class | cells | sampled | stages | setup slack, median / least | hold slack, median / least "
          "| input slew, median / most | slew at the first driver, most |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- |")
    by_group = {}
    for cell in sample:
        by_group.setdefault((cell["class"], cell["row"]), []).append(cell)
    counts = {}
    for cell in read_cells(arguments.cells):
        counts[(cell["class"], cell["row"])] = counts.get((cell["class"], cell["row"]), 0) + 1
    for key, members in by_group.items():
        values = [timed[cell["instance"]] for cell in members]
        stages = {}
        for cell in members:
            stages[cell["stage"]] = stages.get(cell["stage"], 0) + 1
        slews = [float(value["input_slew_ps"]) for value in values if value["input_slew_ps"] != "-"]
        roots = [float(value["root_slew_ps"]) for value in values if value["root_slew_ps"] != "-"]
        print(f"| {key[0]}, {key[1]} | {counts[key]:,} | {len(members)} | "
              + ", ".join(f"{stage} {count}" for stage, count in sorted(stages.items())) + " | "
              + f"{median(value['setup_ps'] for value in values)} / {least(value['setup_ps'] for value in values)} | "
              + f"{median(value['hold_ps'] for value in values)} / {least(value['hold_ps'] for value in values)} | "
              + f"{median(slews) if slews else '-'} / {max(slews) if slews else '-'} | "
              + f"{max(roots) if roots else '-'} |")

    results = sorted(folder.glob("remove_*.result.tsv"))
    if not results:
        raise ValueError(f"{folder}: no removal sessions")
    print()
    print(f"{arguments.level}: the level with one group's buffers and delay cells taken out (ps, placement estimates)")
    print()
    print("| group taken out | listed | kept | setup WNS | setup failing | hold WNS | hold failing | slew failing | cap failing |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    baseline = None
    for path in results:
        figures, _ = read_result(path)
        if ("after", "setup_wns") not in figures:
            raise ValueError(f"{path}: no figures after the removal")
        before = [figures[("before", name)] for name in
                  ("setup_wns", "setup_failing", "hold_wns", "hold_failing", "slew_failing", "cap_failing")]
        if baseline is None:
            baseline = before
            print("| none | 0 | 0 | " + " | ".join(baseline) + " |")
        elif before != baseline:
            raise ValueError(f"{path}: the session before removal differs from the first one")
        after = [figures[("after", name)] for name in
                 ("setup_wns", "setup_failing", "hold_wns", "hold_failing", "slew_failing", "cap_failing")]
        name = path.name[len("remove_"):-len(".result.tsv")].replace("_", " ")
        print(f"| {name} | {figures[('removed', 'listed')]} | {figures[('removed', 'kept')]} | " + " | ".join(after) + " |")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("select")
    chooser.add_argument("--cells", required=True, help="the census's cell table")
    chooser.add_argument("--out", required=True)
    chooser.add_argument("--sample", type=int, default=20)
    chooser.add_argument("--smallest", type=int, default=100, help="fewest cells of a group that is sampled")
    chooser.add_argument("--seed", type=int, default=1)
    reporter = commands.add_parser("summary")
    reporter.add_argument("--level", required=True)
    reporter.add_argument("--cells", required=True)
    reporter.add_argument("--dir", required=True)
    arguments = parser.parse_args()
    try:
        return select(arguments) if arguments.command == "select" else summary(arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"repeater timing: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
