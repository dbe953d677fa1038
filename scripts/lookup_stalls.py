#!/usr/bin/env python3
"""Why lookups stall in the workload and interleave runs, from the bench with the stall monitor bound in."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

RUNS = ("workload", "interleave")
PACKAGE = "rtl/common/tsf_pkg.sv"
MONITOR = ("tests/stalls/tsf_stall_monitor.sv", "tests/stalls/tsf_stall_bind.sv")
PERIOD = "+period_ns=1.111"
KINDS = ("grant", "credit", "window", "bank_ready", "total", "demand", "link")
BANK_KINDS = ("grant", "credit", "window", "bank_ready")
BANK_OCCUPANCIES = ("grants_in_use", "grant_count_in_use", "window_in_use", "pool_in_use", "parked")
TOP_OCCUPANCIES = ("window_total", "demand_queue", "demand_rule")
INTERVALS = ("hold", "update_to_response", "response_to_ack", "response_to_completion", "completion_to_ack",
             "ack_to_free")
STRETCHES = ((1, 1), (2, 2), (3, 4), (5, 8), (9, 16), (17, 32), (33, None))
PARK_CAUSES = ("issued_not_holder", "issued_holder", "behind_line", "full_pool", "other")
HEAD_CAUSES = PARK_CAUSES + ("not_parked",)
LONG_HEAD_WAIT = 16

WINDOW = re.compile(r"^window (\d+) cycles: offered (\d+), accepted (\d+), fills (\d+) \(counter \d+\), fill waits (\d+)")
FIGURE = re.compile(r"^FIGURE (?:interleave_)?(lookup_rate_pct|fill_wait_pct) ([\d.]+)$")
SIZES = re.compile(r"^stalls sizes ACK_ENTRIES (\d+) DEFAULT_POOL_ENTRIES (\d+) WINDOW_SLOTS (\d+) "
                   r"ORDER_DEPTH (\d+) DEMAND_ENTRIES (\d+)$")
TOTALS = re.compile(r"^stalls window cycles (\d+) offered (\d+) accepted (\d+) stalled (\d+) mismatched (\d+) "
                    r"unexplained (\d+) out_of_range (\d+)$")
URGENT = re.compile(r"^stalls with fill waiting on a full pool (\d+) with a full pool (\d+) with a parked lookup (\d+)$")
CAUSE = re.compile(r"^stalls cause (\w+) bank (-?\d) failed (\d+) alone (\d+) urgent_any (\d+) urgent_own (\d+) "
                   r"pool_full_own (\d+) parked_any (\d+) parked_own (\d+)$")
KIND = re.compile(r"^stalls kind (\w+) failed (\d+) alone (\d+)$")
STRETCH = re.compile(r"^stalls stretch:((?: \d+:\d+)*)$")
HEAD_WAIT = re.compile(r"^stalls head wait:((?: \d+:\d+)*)$")
ORDER = re.compile(r"^stalls order retired (\d+) empty (\d+) head_waiting (\d+) window_total start (\d+) end (\d+)$")
RATE = re.compile(r"^stalls rate bank (\d) reads (\d+) takes (\d+) urgent_cycles (\d+)$")
OCCUPANCY = re.compile(r"^stalls occupancy (\w+) bank (-?\d):((?: \d+:\d+)*)$")
HOLDS = re.compile(r"^stalls holds (\d+) timeline_errors (\d+)$")
GOAL_ERROR = re.compile(r"^ERROR cycle \d+: (lookup rate [\d.]+% is below 99%|fill wait rate [\d.]+% is above 0\.99%)$")
ERROR_COUNT = re.compile(r"^test \w+: (\d+) errors$")
INTERVAL = re.compile(r"^stalls interval (\w+) bank (\d) probe ([01]):((?: \d+:\d+)*)$")
HEAD_CAUSE = re.compile(r"^stalls head wait cause (\w+) waits (\d+) cycles (\d+)$")
LONG_WAITS = re.compile(r"^stalls long head waits (\d+)$")
LONG_WAIT = re.compile(r"^stalls long head wait (\d+) bank (\d) head (\w+) root (\w+) holder ([01]) parked (\d+)$")
PARK_ERRORS = re.compile(r"^stalls parks errors (\d+)$")
PARK = re.compile(r"^stalls park (\w+) parks (\d+) reads (\d+) reparks (\d+) changed (\d+) behind reads (\d+) "
                  r"holder_reads (\d+) others (\d+) cycles:((?: \d+:\d+)*)$")


class RunError(Exception):
    pass


def histogram(text):
    counts = {}
    for pair in text.split():
        value, count = pair.split(":")
        counts[int(value)] = counts.get(int(value), 0) + int(count)
    return counts


def merge(histograms):
    total = {}
    for counts in histograms:
        for value, count in counts.items():
            total[value] = total.get(value, 0) + count
    return total


def samples(counts):
    return sum(counts.values())


def mean(counts):
    number = samples(counts)
    return sum(value * count for value, count in counts.items()) / number if number else float("nan")


def percentile(counts, share):
    number = samples(counts)
    if number == 0:
        return float("nan")
    rank = math.ceil(share * number)
    seen = 0
    for value in sorted(counts):
        seen += counts[value]
        if seen >= rank:
            return value
    return max(counts)


def at_least(counts, level):
    return sum(count for value, count in counts.items() if value >= level)


def summary(counts):
    if samples(counts) == 0:
        return "none"
    return f"{mean(counts):.2f} / {percentile(counts, 0.99)} / {max(counts)}"


def occupancy_model(rate, holds, shift):
    # Reads arrive one at most a cycle with the measured rate and each holds for a draw of the measured hold
    # plus shift cycles, so the count in use is a sum of independent Bernoulli terms, one for each age.
    number = samples(holds)
    whole = math.floor(shift)
    fraction = shift - whole
    shifted = {}
    for value, count in holds.items():
        shifted[value + whole] = shifted.get(value + whole, 0) + count * (1 - fraction)
        shifted[value + whole + 1] = shifted.get(value + whole + 1, 0) + count * fraction
    longer = number
    distribution = [1.0]
    for age in range(max(shifted) + 1):
        longer -= shifted.get(age, 0)
        chance = rate * longer / number
        grown = [0.0] * (len(distribution) + 1)
        for count, share in enumerate(distribution):
            grown[count] += share * (1 - chance)
            grown[count + 1] += share * chance
        distribution = grown
    return distribution


def model_tail(distribution, level):
    return sum(distribution[level:])


def table(title, header, rows):
    print(title)
    print("~" * len(title))
    print()
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def fail(messages):
    for message in messages:
        print(f"lookup stalls: {message}", file=sys.stderr)
    sys.exit(1)


def file_list(out, package):
    made = subprocess.run(["make", "--no-print-directory", f"BUILD={out}", f"{out}/tb/files.f"],
                          capture_output=True, text=True)
    if made.returncode != 0:
        fail([f"the bench's file list did not build: {made.stderr.strip()[-400:]}"])
    with open(f"{out}/tb/files.f", encoding="utf-8") as stream:
        files = stream.read().split()
    if PACKAGE not in files:
        fail([f"{PACKAGE} is not in the bench's file list"])
    if package:
        if not os.path.isfile(package):
            fail([f"no package file {package}"])
        files[files.index(PACKAGE)] = os.path.abspath(package)
    path = f"{out}/files.f"
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(files + list(MONITOR)) + "\n")
    return path


def run_one(out, run, seed):
    name = f"{run}_seed{seed}"
    done = subprocess.run(["tools/sim_verilator.sh", "run", f"{out}/verilator", name, f"+test={run}",
                           f"+seed={seed}", PERIOD], capture_output=True, text=True)
    return name, done.returncode, done.stdout.strip()


def judged_elsewhere(text, goal_miss_ok):
    # a goal miss leaves the bench's own verdict to the log's reading below
    return goal_miss_ok and "simulator exit status" not in text and "empty or missing log" not in text


def parse(path, sizes_expected=None, goal_miss_ok=False):
    try:
        with open(path, encoding="utf-8") as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        raise RunError(f"{path}: {error}")
    bench = [line for line in lines if line.strip() and not line.startswith("- ")]
    verdict = bench[-1] if bench else ""
    goal_misses = [found.group(1) for found in map(GOAL_ERROR.match, lines) if found]
    if verdict == "BENCH FAIL" and goal_miss_ok:
        errors = [line for line in lines if line.startswith("ERROR")]
        counted = [int(found.group(1)) for found in map(ERROR_COUNT.match, lines) if found]
        if not goal_misses or len(errors) != len(goal_misses) or counted != [len(goal_misses)]:
            raise RunError(f"{path}: the run fails on more than its own goal checks")
    elif verdict != "BENCH PASS":
        raise RunError(f"{path}: the run does not end with BENCH PASS")
    result = {"cause": {}, "kind": {}, "rate": {}, "occupancy": {}, "interval": {}, "figure": {},
              "head_cause": {}, "long_waits": [], "park": {},
              "goal_misses": goal_misses if verdict == "BENCH FAIL" else []}
    for line in lines:
        if found := WINDOW.match(line):
            result["window"] = tuple(int(group) for group in found.groups())
        elif found := FIGURE.match(line):
            result["figure"][found.group(1)] = found.group(2)
        elif found := SIZES.match(line):
            result["sizes"] = dict(zip(("ACK_ENTRIES", "DEFAULT_POOL_ENTRIES", "WINDOW_SLOTS", "ORDER_DEPTH",
                                        "DEMAND_ENTRIES"), (int(group) for group in found.groups())))
        elif found := TOTALS.match(line):
            result["totals"] = tuple(int(group) for group in found.groups())
        elif found := URGENT.match(line):
            result["urgent"] = tuple(int(group) for group in found.groups())
        elif found := CAUSE.match(line):
            result["cause"][(found.group(1), int(found.group(2)))] = tuple(int(group) for group in found.groups()[2:])
        elif found := KIND.match(line):
            result["kind"][found.group(1)] = (int(found.group(2)), int(found.group(3)))
        elif found := STRETCH.match(line):
            result["stretch"] = histogram(found.group(1))
        elif found := HEAD_WAIT.match(line):
            result["head_wait"] = histogram(found.group(1))
        elif found := ORDER.match(line):
            result["order"] = tuple(int(group) for group in found.groups())
        elif found := RATE.match(line):
            result["rate"][int(found.group(1))] = tuple(int(group) for group in found.groups()[1:])
        elif found := OCCUPANCY.match(line):
            result["occupancy"][(found.group(1), int(found.group(2)))] = histogram(found.group(3))
        elif found := HOLDS.match(line):
            result["holds"] = (int(found.group(1)), int(found.group(2)))
        elif found := INTERVAL.match(line):
            result["interval"][(found.group(1), int(found.group(2)), int(found.group(3)))] = histogram(found.group(4))
        elif (found := HEAD_CAUSE.match(line)) and found.group(1) in HEAD_CAUSES:
            result["head_cause"][found.group(1)] = (int(found.group(2)), int(found.group(3)))
        elif found := LONG_WAITS.match(line):
            result["long_count"] = int(found.group(1))
        elif (found := LONG_WAIT.match(line)) and {found.group(3), found.group(4)} <= set(HEAD_CAUSES):
            result["long_waits"].append({"length": int(found.group(1)), "bank": int(found.group(2)),
                                         "head": found.group(3), "root": found.group(4),
                                         "holder": found.group(5) == "1", "parked": int(found.group(6))})
        elif found := PARK_ERRORS.match(line):
            result["park_errors"] = int(found.group(1))
        elif (found := PARK.match(line)) and found.group(1) in PARK_CAUSES:
            names = ("parks", "reads", "reparks", "changed", "behind_reads", "behind_holder_reads", "behind_others")
            result["park"][found.group(1)] = dict(zip(names, (int(group) for group in found.groups()[1:8])))
            result["park"][found.group(1)]["cycles"] = histogram(found.group(9))
        elif line.startswith("stalls ") or line.startswith("window ") and "cycles:" in line:
            raise RunError(f"{path}: line not understood: {line[:120]!r}")

    missing = [key for key in ("window", "sizes", "totals", "urgent", "stretch", "head_wait", "order", "holds",
                               "long_count", "park_errors") if key not in result]
    missing += [f"head wait cause {name}" for name in HEAD_CAUSES if name not in result["head_cause"]]
    missing += [f"park {name}" for name in PARK_CAUSES if name not in result["park"]]
    missing += [f"FIGURE {name}" for name in ("lookup_rate_pct", "fill_wait_pct") if name not in result["figure"]]
    missing += [f"cause {kind} bank {bank}" for kind in BANK_KINDS for bank in range(4)
                if (kind, bank) not in result["cause"]]
    missing += [f"cause {kind}" for kind in KINDS[4:] if (kind, -1) not in result["cause"]]
    missing += [f"kind {kind}" for kind in KINDS if kind not in result["kind"]]
    missing += [f"rate bank {bank}" for bank in range(4) if bank not in result["rate"]]
    missing += [f"occupancy {name} bank {bank}" for name in BANK_OCCUPANCIES for bank in range(4)
                if (name, bank) not in result["occupancy"]]
    missing += [f"occupancy {name}" for name in TOP_OCCUPANCIES if (name, -1) not in result["occupancy"]]
    missing += [f"interval {name} bank {bank} probe {probe}" for name in INTERVALS for bank in range(4)
                for probe in (0, 1) if (name, bank, probe) not in result["interval"]]
    if missing:
        raise RunError(f"{path}: missing lines: {', '.join(missing)}")

    window, offered, accepted = result["window"][:3]
    cycles, monitor_offered, monitor_accepted, stalled, mismatched, unexplained, out_of_range = result["totals"]
    if (monitor_offered, monitor_accepted) != (offered, accepted):
        raise RunError(f"{path}: the monitor saw offered {monitor_offered}, accepted {monitor_accepted}, "
                       f"the bench offered {offered}, accepted {accepted}")
    if stalled != offered - accepted:
        raise RunError(f"{path}: {stalled} stalled cycles against offered less accepted {offered - accepted}")
    if mismatched or unexplained or out_of_range:
        raise RunError(f"{path}: hn_req_ready differs from the registered terms in {mismatched} cycles, "
                       f"{unexplained} stalls have no failing term, {out_of_range} samples out of range")
    retired, empty, waiting, start, end = result["order"]
    if retired + empty + waiting != cycles or accepted - retired != end - start:
        raise RunError(f"{path}: the order window's retirements do not add up: retired {retired}, empty {empty}, "
                       f"head waiting {waiting} in {cycles} cycles, accepted {accepted}, window total {start} to {end}")
    if sum(length * count for length, count in result["head_wait"].items()) != waiting:
        raise RunError(f"{path}: head waits do not add up to {waiting} cycles")
    if sum(length * count for length, count in result["stretch"].items()) != stalled:
        raise RunError(f"{path}: stall stretches do not add up to {stalled} cycles")
    for key, counts in result["occupancy"].items():
        if samples(counts) != cycles:
            raise RunError(f"{path}: occupancy {key[0]} bank {key[1]} has {samples(counts)} samples, "
                           f"the window {cycles} cycles")
    if result["holds"][1]:
        raise RunError(f"{path}: {result['holds'][1]} waiting grants did not follow update, response, "
                       f"acknowledgement and free")
    check_parks(path, result, waiting)
    if sizes_expected and result["sizes"] != sizes_expected:
        raise RunError(f"{path}: sizes {result['sizes']} differ from the other runs' {sizes_expected}")
    result["cycles"] = cycles
    result["offered"] = offered
    result["accepted"] = accepted
    result["stalled"] = stalled
    return result


def check_parks(path, result, waiting):
    if result["park_errors"]:
        raise RunError(f"{path}: {result['park_errors']} parks, replays or head waits do not follow the park queue")
    for name, park in result["park"].items():
        if samples(park["cycles"]) != park["parks"]:
            raise RunError(f"{path}: {park['parks']} parks of cause {name} against {samples(park['cycles'])} "
                           f"parked lengths")
    waits = result["head_wait"]
    if sum(count for count, _ in result["head_cause"].values()) != samples(waits) or \
            sum(cycles for _, cycles in result["head_cause"].values()) != waiting:
        raise RunError(f"{path}: head waits by cause do not add up to {samples(waits)} waits of {waiting} cycles")
    long_waits = sorted(wait["length"] for wait in result["long_waits"])
    expected = sorted(length for length, count in waits.items() if length > LONG_HEAD_WAIT for _ in range(count))
    if len(long_waits) != result["long_count"] or long_waits != expected:
        raise RunError(f"{path}: long head waits {long_waits} against {expected} in the head wait histogram")
    # The bench snapshots its counters through the AHB crossing a few cycles
    # from each edge of the measuring window, so a park at an edge can fall in
    # one count only: one park is allowed at each edge.
    fresh_reads = sum(park["reads"] for park in result["park"].values())
    if abs(fresh_reads - result["window"][4]) > 2:
        raise RunError(f"{path}: {fresh_reads} reads parked against the bench's {result['window'][4]} fill waits")


def removable(wait):
    # the lookup that the mechanism would answer at once is the head itself or the read that it queued behind
    return wait["root"] == "issued_not_holder" and wait["head"] in ("issued_not_holder", "behind_line")


def intervals(result, name, probes=(0, 1), banks=range(4)):
    return merge(result["interval"][(name, bank, probe)] for bank in banks for probe in probes)


def pair(values):
    return f"{values[0]} / {values[1]}"


def report(run, seeds, results):
    sizes = results[seeds[0]]["sizes"]
    entries = sizes["ACK_ENTRIES"]
    title = f"{run.capitalize()} run"
    print(title)
    print("-" * len(title))
    print()

    rows = []
    for seed in seeds:
        result = results[seed]
        rows.append([seed, result["figure"]["lookup_rate_pct"], result["figure"]["fill_wait_pct"], result["offered"],
                     result["accepted"], result["stalled"], f"{100.0 * result['stalled'] / result['offered']:.2f}",
                     "FAIL (goal)" if result["goal_misses"] else "PASS"])
    offered = sum(results[seed]["offered"] for seed in seeds)
    accepted = sum(results[seed]["accepted"] for seed in seeds)
    rows.append(["all", f"{100.0 * accepted / offered:.2f}", "", offered, accepted, offered - accepted,
                 f"{100.0 * (offered - accepted) / offered:.2f}", ""])
    table(f"{run}: lookup rate and stalled cycles",
          ["seed", "rate (%)", "fill wait (%)", "offered", "accepted", "stalled", "stalled (%)", "bench"], rows)

    rows = [[seed] + [pair(results[seed]["kind"][kind]) for kind in KINDS] for seed in seeds]
    rows.append(["all"] + [pair([sum(results[seed]["kind"][kind][i] for seed in seeds) for i in (0, 1)])
                           for kind in KINDS])
    table(f"{run}: stalled cycles by failing term, failed / alone", ["seed"] + list(KINDS), rows)

    header = ["seed"] + [f"{kind} {bank}" for kind in ("grant", "window") for bank in range(4)]
    rows = [[seed] + [pair(results[seed]["cause"][(kind, bank)][:2]) for kind in ("grant", "window")
                      for bank in range(4)] for seed in seeds]
    table(f"{run}: stalled cycles by bank, failed / alone", header, rows)

    rows = []
    for kind in BANK_KINDS:
        rows.append([kind] + [pair([sum(results[seed]["cause"][(kind, bank)][i] for seed in seeds) for i in (0, 1)])
                              for bank in range(4)])
    for kind in KINDS[4:]:
        rows.append([kind] + [pair([sum(results[seed]["cause"][(kind, -1)][i] for seed in seeds) for i in (0, 1)])]
                    + ["", "", ""])
    table(f"{run}: every term over all seeds, failed / alone", ["term", "bank 0", "bank 1", "bank 2", "bank 3"], rows)

    for name in BANK_OCCUPANCIES:
        rows = [[seed] + [summary(results[seed]["occupancy"][(name, bank)]) for bank in range(4)] for seed in seeds]
        rows.append(["all"] + [summary(merge(results[seed]["occupancy"][(name, bank)] for seed in seeds))
                               for bank in range(4)])
        table(f"{run}: {name}, mean / p99 / max", ["seed", "bank 0", "bank 1", "bank 2", "bank 3"], rows)

    rows = [[seed] + [summary(results[seed]["occupancy"][(name, -1)]) for name in TOP_OCCUPANCIES] for seed in seeds]
    rows.append(["all"] + [summary(merge(results[seed]["occupancy"][(name, -1)] for seed in seeds))
                           for name in TOP_OCCUPANCIES])
    table(f"{run}: window total and demand queue, mean / p99 / max", ["seed"] + list(TOP_OCCUPANCIES), rows)

    rows = []
    for seed in seeds:
        row = [seed]
        for probe in (0, 1):
            counts = intervals(results[seed], "hold", (probe,))
            row += [samples(counts), summary(counts)]
        rows.append(row)
    row = ["all"]
    for probe in (0, 1):
        counts = merge(intervals(results[seed], "hold", (probe,)) for seed in seeds)
        row += [samples(counts), summary(counts)]
    rows.append(row)
    table(f"{run}: waiting grant hold (cycles), mean / p99 / max",
          ["seed", "reads", "not probing", "probing reads", "probing"], rows)

    rows = []
    for name in INTERVALS:
        for probe in (0, 1):
            counts = merge(intervals(results[seed], name, (probe,)) for seed in seeds)
            if samples(counts):
                rows.append([name, "probing" if probe else "not probing", samples(counts), summary(counts)])
    table(f"{run}: parts of the hold over all seeds (cycles)", ["interval", "reads", "count", "mean / p99 / max"],
          rows)

    rows = []
    for seed in seeds:
        result = results[seed]
        rows.append([seed] + [f"{result['rate'][bank][0] / result['cycles']:.3f}" for bank in range(4)]
                    + [f"{sum(result['rate'][bank][0] for bank in range(4)) / result['cycles']:.3f}"])
    cycles = sum(results[seed]["cycles"] for seed in seeds)
    rows.append(["all"] + [f"{sum(results[seed]['rate'][bank][0] for seed in seeds) / cycles:.3f}" for bank in range(4)]
                + [f"{sum(results[seed]['rate'][bank][0] for seed in seeds for bank in range(4)) / cycles:.3f}"])
    table(f"{run}: reads accepted a cycle", ["seed", "bank 0", "bank 1", "bank 2", "bank 3", "all"], rows)

    rows = []
    for seed in seeds:
        stretch = results[seed]["stretch"]
        row = [seed, samples(stretch)]
        for low, high in STRETCHES:
            row.append(sum(count for length, count in stretch.items() if length >= low and (high is None or length <= high)))
        row.append(max(stretch) if stretch else 0)
        rows.append(row)
    stretch = merge(results[seed]["stretch"] for seed in seeds)
    rows.append(["all", samples(stretch)] + [sum(count for length, count in stretch.items()
                                                 if length >= low and (high is None or length <= high))
                                             for low, high in STRETCHES] + [max(stretch) if stretch else 0])
    labels = [f"{low}" if low == high else (f"{low}-{high}" if high else f">{low - 1}") for low, high in STRETCHES]
    table(f"{run}: stretches of stalled cycles by length", ["seed", "stretches"] + labels + ["longest"], rows)

    rows = []
    for seed in seeds:
        result = results[seed]
        row = [seed]
        for bank in range(4):
            counts = result["occupancy"][("grant_count_in_use", bank)]
            row.append(f"{100.0 * at_least(counts, entries - 1) / result['cycles']:.2f} / "
                       f"{100.0 * at_least(counts, entries) / result['cycles']:.2f}")
        rows.append(row)
    table(f"{run}: cycles with at most one grant left / none left (%)",
          ["seed", "bank 0", "bank 1", "bank 2", "bank 3"], rows)

    rows = []
    pool = sizes["DEFAULT_POOL_ENTRIES"]
    for seed in seeds:
        result = results[seed]
        rows.append([seed, result["stalled"], result["urgent"][0], result["urgent"][1], result["urgent"][2],
                     sum(result["cause"][("grant", bank)][6] for bank in range(4)),
                     sum(result["cause"][("window", bank)][5] for bank in range(4)),
                     sum(result["rate"][bank][2] for bank in range(4)),
                     sum(at_least(result["occupancy"][("pool_in_use", bank)], pool) for bank in range(4))])
    table(f"{run}: stalled cycles against fills that wait",
          ["seed", "stalled", "a fill waits on a full pool", "a pool is full", "a lookup is parked",
           "grant, own bank parked", "window, a bank parked", "bank-cycles waiting on a full pool",
           "bank-cycles with a full pool"], rows)

    rows = []
    for seed in seeds:
        result = results[seed]
        retired, empty, waiting, begin, finish = result["order"]
        waits = result["head_wait"]
        long_waits = {length: count for length, count in waits.items() if length > 16}
        rows.append([seed, result["window"][4], samples(long_waits),
                     sum(length * count for length, count in long_waits.items()),
                     max(long_waits) if long_waits else 0,
                     f"{100.0 * sum(length * count for length, count in long_waits.items()) / result['cycles']:.2f}",
                     waiting, empty, f"{begin} / {finish}", result["cycles"] - result["offered"], result["stalled"]])
    table(f"{run}: order window head, cycles",
          ["seed", "fill waits", "waits > 16", "their cycles", "longest", "their share (%)", "head waiting",
           "empty", "window total start / end", "not offered", "stalled"], rows)

    # Little's law and the hold model, per bank over all seeds
    rows = []
    models = {}
    for bank in range(4):
        reads = sum(results[seed]["rate"][bank][0] for seed in seeds) / cycles
        takes = sum(results[seed]["rate"][bank][1] for seed in seeds) / cycles
        holds = merge(intervals(results[seed], "hold", banks=(bank,)) for seed in seeds)
        grants = merge(results[seed]["occupancy"][("grants_in_use", bank)] for seed in seeds)
        counts = merge(results[seed]["occupancy"][("grant_count_in_use", bank)] for seed in seeds)
        extra = (mean(counts) - mean(grants)) / reads
        models[bank] = occupancy_model(reads, holds, extra)
        rows.append([bank, f"{takes:.3f}", f"{mean(holds):.1f}", f"{takes * mean(holds):.2f}", f"{mean(grants):.2f}",
                     f"{extra:.1f}", f"{reads * (mean(holds) + extra):.2f}", f"{mean(counts):.2f}"]
                    + [f"{100.0 * at_least(counts, level) / samples(counts):.2f} / "
                       f"{100.0 * model_tail(models[bank], level):.2f}" for level in (entries - 4, entries - 2,
                                                                                       entries - 1, entries)])
    table(f"{run}: Little's law for the waiting grants and the grant count, all seeds",
          ["bank", "reads a cycle", "hold", "rate x hold", "grants in use", "extra", "rate x (hold + extra)",
           "count in use"] + [f"P(>={level}) % measured / model" for level in (entries - 4, entries - 2, entries - 1,
                                                                                  entries)], rows)

    rows = []
    for size in range(entries, entries + 9):
        worst = 0.0
        for seed in seeds:
            result = results[seed]
            share = 0.0
            for bank in range(4):
                reads = result["rate"][bank][0] / result["cycles"]
                grants = result["occupancy"][("grants_in_use", bank)]
                counts = result["occupancy"][("grant_count_in_use", bank)]
                extra = (mean(counts) - mean(grants)) / reads
                share += model_tail(occupancy_model(reads, intervals(result, "hold", banks=(bank,)), extra), size)
            worst = max(worst, share)
        rows.append([size, f"{100.0 * sum(model_tail(models[bank], size) for bank in range(4)):.3f}",
                     f"{100.0 * worst:.3f}"])
    table(f"{run}: cycles with some bank's grant count used up, hold model (%)",
          ["entries", "all seeds", "worst seed"], rows)


def rate(offered, stalled):
    return f"{100.0 * (offered - max(stalled, 0)) / offered:.2f}"


def park_report(run, seeds, results):
    cycles = sum(results[seed]["cycles"] for seed in seeds)
    rows = []
    for name in PARK_CAUSES:
        parks = [results[seed]["park"][name] for seed in seeds]
        lengths = merge(park["cycles"] for park in parks)
        count = sum(park["parks"] for park in parks)
        rows.append([name, count, sum(park["reads"] for park in parks), f"{1000.0 * count / cycles:.3f}",
                     sum(park["reparks"] for park in parks), sum(park["changed"] for park in parks),
                     summary(lengths)])
    table(f"{run}: parked lookups by cause over all seeds",
          ["cause", "parks", "reads", "a 1,000 cycles", "reparks", "reparks of another cause",
           "parked cycles mean / p99 / max"], rows)

    rows = [[seed] + [results[seed]["park"][name]["parks"] for name in PARK_CAUSES]
            + [results[seed]["window"][4]] for seed in seeds]
    table(f"{run}: parked lookups by cause", ["seed"] + list(PARK_CAUSES) + ["bench fill waits"], rows)

    rows = []
    for name in HEAD_CAUSES:
        rows.append([name, sum(results[seed]["head_cause"][name][0] for seed in seeds),
                     sum(results[seed]["head_cause"][name][1] for seed in seeds),
                     sum(1 for seed in seeds for wait in results[seed]["long_waits"] if wait["head"] == name),
                     sum(wait["length"] for seed in seeds for wait in results[seed]["long_waits"]
                         if wait["head"] == name)])
    table(f"{run}: order window head waits by the head lookup's park over all seeds",
          ["head lookup", "waits", "cycles", f"waits > {LONG_HEAD_WAIT}", "their cycles"], rows)

    rows = []
    for seed in seeds:
        result = results[seed]
        for wait in result["long_waits"]:
            rows.append([seed, wait["length"], wait["bank"], wait["head"], wait["root"],
                         "yes" if wait["holder"] else "no", wait["parked"], "yes" if removable(wait) else "no"])
    table(f"{run}: head waits over {LONG_HEAD_WAIT} cycles",
          ["seed", "cycles", "bank", "head lookup", "read ahead", "core a holder", "parked", "removable"], rows)

    rows = []
    for seed in seeds:
        result = results[seed]
        waits = result["long_waits"]
        taken = sum(wait["length"] for wait in waits if removable(wait))
        left = sum(wait["length"] for wait in waits if not removable(wait))
        rows.append([seed, len(waits), taken, left, f"{100.0 * taken / result['cycles']:.2f}",
                     f"{100.0 * left / result['cycles']:.2f}"])
    waits = [wait for seed in seeds for wait in results[seed]["long_waits"]]
    taken = sum(wait["length"] for wait in waits if removable(wait))
    left = sum(wait["length"] for wait in waits if not removable(wait))
    rows.append(["all", len(waits), taken, left, f"{100.0 * taken / cycles:.2f}", f"{100.0 * left / cycles:.2f}"])
    table(f"{run}: head waits over {LONG_HEAD_WAIT} cycles that the mechanism would remove",
          ["seed", "waits", "removable cycles", "other cycles", "removable (%)", "other (%)"], rows)

    # The plain estimate takes the grant-alone stalls and the removable head waits off the stalled cycles. The
    # floor keeps the head waits that stay, since each of their cycles is lost whatever term pays for it.
    rows = []
    totals = [0] * 8
    for seed in seeds:
        result = results[seed]
        waits = result["long_waits"]
        taken = sum(wait["length"] for wait in waits if removable(wait))
        left = sum(wait["length"] for wait in waits if not removable(wait))
        grant = result["kind"]["grant"][1]
        stalled = result["stalled"]
        figures = [result["offered"], stalled, grant, taken, stalled - grant, stalled - grant - taken,
                   max(stalled - grant, taken + left), max(stalled - grant - taken, left)]
        totals = [total + figure for total, figure in zip(totals, figures)]
        rows.append([seed, stalled, grant, taken, result["figure"]["lookup_rate_pct"]]
                    + [f"{figure} / {rate(result['offered'], figure)}" for figure in figures[4:]])
    offered, stalled, grant, taken = totals[:4]
    rows.append(["all", stalled, grant, taken, rate(offered, stalled)]
                + [f"{figure} / {rate(offered, figure)}" for figure in totals[4:]])
    table(f"{run}: lookup rate estimate, stalled cycles left / rate (%)",
          ["seed", "stalled", "grant alone", "removable", "rate (%)", "less grant", "less grant and removable",
           "floor, less grant", "floor, less grant and removable"], rows)

    rows = []
    for seed in seeds:
        result = results[seed]
        parks = result["park"]
        row = [seed]
        for name in ("issued_not_holder", "issued_holder"):
            row += [parks[name]["reads"], f"{1000.0 * parks[name]['reads'] / result['cycles']:.3f}"]
        for name in ("issued_not_holder", "issued_holder"):
            row.append(f"{parks[name]['behind_reads']} / {parks[name]['behind_holder_reads']} / "
                       f"{parks[name]['behind_others']}")
        rows.append(row)
    row = ["all"]
    for name in ("issued_not_holder", "issued_holder"):
        reads = sum(results[seed]["park"][name]["reads"] for seed in seeds)
        row += [reads, f"{1000.0 * reads / cycles:.3f}"]
    for name in ("issued_not_holder", "issued_holder"):
        row.append(" / ".join(str(sum(results[seed]["park"][name][key] for seed in seeds))
                              for key in ("behind_reads", "behind_holder_reads", "behind_others")))
    rows.append(row)
    table(f"{run}: reads hitting an issued entry, and lookups of the line arriving while they wait",
          ["seed", "core not a holder", "a 1,000 cycles", "core a holder", "a 1,000 cycles",
           "behind a non-holder: reads / holder reads / others", "behind a holder: reads / holder reads / others"],
          rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", help="package file in place of the design's own")
    parser.add_argument("--seeds", default="1,2,3,4,5,6,7,8,9", help="comma-separated bench seeds")
    parser.add_argument("--out", default="build/stalls", help="build folder")
    parser.add_argument("--threads", type=int, default=4, help="build threads and parallel runs")
    parser.add_argument("--goal-miss-ok", action="store_true",
                        help="report a run whose only bench errors are its own rate and fill wait checks")
    parser.add_argument("--logs-only", action="store_true", help="read the logs of an earlier call, build and run nothing")
    arguments = parser.parse_args()
    seeds = [int(seed) for seed in arguments.seeds.split(",")]
    out = arguments.out
    logs = f"{out}/verilator"

    if not arguments.logs_only:
        files = file_list(out, arguments.package)
        built = subprocess.run(["tools/sim_verilator.sh", "build", logs, files, str(arguments.threads)],
                               capture_output=True, text=True)
        if built.returncode != 0:
            fail([f"the build failed: {built.stdout.strip()[-600:]}"])
        if os.path.exists(f"{logs}/times.txt"):
            os.remove(f"{logs}/times.txt")
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
            jobs = [pool.submit(run_one, out, run, seed) for run in RUNS for seed in seeds]
            failures = [f"{name}: {text}" for name, status, text in (job.result() for job in jobs)
                        if status != 0 and not judged_elsewhere(text, arguments.goal_miss_ok)]
        if failures:
            fail(failures)

    results = {}
    errors = []
    sizes = None
    for run in RUNS:
        results[run] = {}
        for seed in seeds:
            try:
                results[run][seed] = parse(f"{logs}/{run}_seed{seed}.log", sizes, arguments.goal_miss_ok)
                sizes = results[run][seed]["sizes"]
            except RunError as error:
                errors.append(str(error))
    if errors:
        fail(errors)

    print(f"Sizes: {', '.join(f'{name} {value}' for name, value in sizes.items())}; seeds {arguments.seeds}.")
    print()
    for run in RUNS:
        report(run, seeds, results[run])
        park_report(run, seeds, results[run])


if __name__ == "__main__":
    main()
