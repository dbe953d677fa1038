#!/usr/bin/env python3
"""Share of the period that the top's side takes at each bank pin, and the
bank port budgets that follow, from the sessions of port_budgets.tcl."""

import argparse
import csv
import fnmatch
import math
import re
import sys

# the groups of the bank's functional constraints, each split by interface
GROUPS = [
    ("from the top", "lookup", "bank_id lk_valid lk_addr lk_op lk_core lk_seq"),
    ("from the top", "grant", "ack_valid ack_entry ack_core nom_req nom_txn"),
    ("from the top", "recall completion", "rcl_valid rcl_entry rcl_txn rcl_addr"),
    ("from the top", "configuration", "cfg_*"),
    ("to the top", "response", "lk_credit rsp_* ack_free"),
    ("to the top", "nomination", "nom_ack nom_granted nom_entry nom_addr nom_presence nom_dirty"),
    ("to the top", "status", "bank_ready nom_avail nom_urgent pool_count rcl_answer*"),
    ("to the top", "events", "evt_*"),
    ("reset", "reset", "rst_n"),
    ("scan", "scan enable", "scan_en"),
    ("scan", "scan chains", "scan_in scan_out"),
]


class Failure(Exception):
    pass


def group_of(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    found = [(level, name) for level, name, patterns in GROUPS
             if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns.split())]
    if len(found) != 1:
        raise Failure(f"pin {pin} falls in {len(found)} groups")
    return found[0]


def view_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"no bank view: {error}")
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))
    if not pins:
        raise Failure(f"no pins in the bank view {path}")
    pins.discard("clk")
    return pins


def read_table(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise Failure(f"no session table: {error}")
    if not rows:
        raise Failure(f"{path} holds no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path}: no {key} in the row of {row.get('bank')}/{row.get('pin')}")


def bank_reference(path):
    rows = read_table(path)
    if len(rows) != 1:
        raise Failure(f"{path}: one row expected, found {len(rows)}")
    row = rows[0]
    early = number(row, "reference_early", path) - number(row, "port_early", path)
    late = number(row, "reference_late", path) - number(row, "port_late", path)
    mean = number(row, "mean", path) - (number(row, "port_early", path) + number(row, "port_late", path)) / 2
    return {"corner": row["corner"], "reference": row["reference"], "early": early, "late": late, "mean": mean}


def bank_slacks(path):
    """The bank's own worst slack at each port under its present budgets,
    with the external delay that its constraints give the port."""
    ports_path = re.sub(r"\.tsv$", "_ports.tsv", path)
    found = {}
    for row in read_table(ports_path):
        if row["slack"] == "-":
            continue
        found[(re.sub(r"\\", "", row["port"]), row["side"])] = (number(row, "slack", ports_path),
                                                               number(row, "delay", ports_path))
    return found


def external_delays(path, reference, setup_uncertainty, hold_uncertainty):
    """Equivalent external delay of the top's side at each pin, in ps, per
    side (max, min): the input or output delay at which the bank's own check
    of that pin would give the top's slack."""
    found = {}
    for row in read_table(path):
        pin, bank, direction, side = row["pin"], row["bank"], row["direction"], row["side"]
        case = row["note"]
        key = (bank, pin)
        found.setdefault(key, {"direction": direction, "delays": {}, "untimed": set()})
        # scan ports from the pass with scan_en free
        wanted = "free" if pin.startswith("scan_") else "held"
        if not case.endswith(wanted) and case != "no net":
            continue
        if row["pin_time"] == "-":
            found[key]["untimed"].add(case)
            continue
        clocks = {row["from"].rsplit(":", 1)[-1], row["to"].rsplit(":", 1)[-1]}
        if clocks != {"clk"}:
            raise Failure(f"{path}: {bank}/{pin} is timed against {', '.join(sorted(clocks))}, not clk alone")
        period = number(row, "period", path)
        time = number(row, "pin_time", path)
        clock_early = number(row, "clock_early", path)
        clock_late = number(row, "clock_late", path)
        if direction == "input":
            clock = number(row, "capture", path) + number(row, "credit", path)
            inside = reference["late"] if side == "max" else reference["early"]
            delay = time - clock - inside
        elif side == "max":
            clock, inside = clock_late, reference["early"]
            delay = period - setup_uncertainty + clock + inside - time
        else:
            clock, inside = clock_early, reference["late"]
            delay = clock + inside + hold_uncertainty - time
        entry = (delay, row["data"], row["from"].rsplit(":", 1)[0], row["to"].rsplit(":", 1)[0], time, clock, inside)
        delays = found[key]["delays"]
        # setup: the largest delay; hold: the smallest
        if side not in delays or (delay > delays[side][0] if side == "max" else delay < delays[side][0]):
            delays[side] = entry
        found[key]["period"] = period
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="a Liberty view of the bank, for its pin list")
    parser.add_argument("--setup", nargs=2, metavar=("TOP", "BANK"), required=True)
    parser.add_argument("--hold", nargs=2, metavar=("TOP", "BANK"), action="append", required=True)
    parser.add_argument("--banks", nargs="+", required=True)
    parser.add_argument("--margin-pct", type=float, required=True)
    parser.add_argument("--hold-margin-pct", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, required=True)
    parser.add_argument("--hold-uncertainty", type=float, required=True)
    parser.add_argument("--pins", required=True, help="table of every pin, written")
    parser.add_argument("--out", required=True, help="table of the groups, written")
    args = parser.parse_args()

    pins = view_pins(args.view)
    sessions = [("setup",) + tuple(args.setup)] + [("hold",) + tuple(pair) for pair in args.hold]
    lines = []
    headers = []
    worst = {}
    own = {}
    untimed = {}
    shared = set()
    period = None
    for check, top_path, bank_path in sessions:
        reference = bank_reference(bank_path)
        delays = external_delays(top_path, reference, args.setup_uncertainty, args.hold_uncertainty)
        corner = reference["corner"]
        headers.append(f"{corner}: bank reference register {reference['reference']}, "
                     f"{reference['early']:.1f} / {reference['late']:.1f} ps early / late from the clock pin, "
                     f"mean of the tree {reference['mean']:.1f} ps")
        missing = [f"{bank}/{pin}" for bank in args.banks for pin in sorted(pins) if (bank, pin) not in delays]
        if missing:
            raise Failure(f"{top_path}: {len(missing)} bank pins are missing, such as {', '.join(missing[:5])}")
        extra = [f"{bank}/{pin}" for bank, pin in delays if bank not in args.banks or pin not in pins]
        if extra:
            raise Failure(f"{top_path}: pins that the view does not have, such as {', '.join(extra[:5])}")
        side = "max" if check == "setup" else "min"
        for (port, port_side), (slack, delay) in bank_slacks(bank_path).items():
            if port_side != side or port == "clk":
                continue
            own.setdefault((check, group_of(port)), []).append((slack, delay, port))
        for (bank, pin), entry in sorted(delays.items()):
            period = entry.get("period", period)
            group = group_of(pin)
            if side not in entry["delays"]:
                untimed.setdefault((check, group), set()).add(pin)
                continue
            shared.add((check, pin))
            delay, data, start, end, time, clock, inside = entry["delays"][side]
            kind = ("input" if entry["direction"] == "input" else "output")
            lines.append(f"{check}\t{corner}\t{group[0]}\t{group[1]}\t{bank}/{pin}\t{kind}\t{data}\t{delay:.1f}"
                         f"\t{time:.1f}\t{clock:.1f}\t{inside:.1f}\t{start}\t{end}")
            current = worst.get((check, group))
            better = (lambda new, old: new > old) if check == "setup" else (lambda new, old: new < old)
            if current is None or better(delay, current[0]):
                worst[(check, group)] = (delay, f"{bank}/{pin}", data, corner, kind, time, clock, inside)
    if period is None:
        raise Failure("no period in the sessions")

    with open(args.pins, "w") as stream:
        stream.write("check\tcorner\tgroup\tinterface\tpin\tdirection\tdata\tdelay_ps\tpin_time_ps\tclock_pin_ps\treference_ps\tfrom\tto\n")
        stream.write("\n".join(lines) + "\n")

    share = lambda delay: 100 * delay / period

    def bank_figures(check, group, budget):
        """The bank's worst slack in the group now and at the budget, and the
        delays that its constraints give the pins that have a share. A port
        that the top does not time keeps its present delay."""
        ports = own.get((check, group), [])
        if not ports:
            return None, None, set()
        now = min(slack for slack, _, _ in ports)
        moved = []
        for slack, delay, port in ports:
            if (check, port) not in shared:
                moved.append(slack)
            elif check == "setup":
                moved.append(slack - (budget - delay))
            else:
                moved.append(slack + (budget - delay))
        present = {round(delay, 1) for _, delay, port in ports if (check, port) in shared}
        return now, min(moved), present

    def shown(value):
        return "-" if value is None else f"{value:7.1f}"

    report = [f"period {period:.1f} ps; margin {args.margin_pct:g}% for setup and {args.hold_margin_pct:g}% for hold; "
              "present budgets as the bank's constraints give them",
              "",
              "setup: the largest share that the top's side takes, and the budget that follows",
              f"{'group':14} {'interface':18} {'pin time':>9} {'clock':>7} {'inside':>7} {'share':>7} {'budget':>7}  "
              f"{'present is':16} {'bank':>7} {'then':>7}  pin"]
    status = 0
    for level, name, _ in GROUPS:
        entry = worst.get(("setup", (level, name)))
        if entry is None:
            raise Failure(f"no timed pin in the group {name}")
        delay, pin, data, corner, kind, time, clock, inside = entry
        budget = math.ceil(share(delay) + args.margin_pct)
        now, then, present = bank_figures("setup", (level, name), budget * period / 100)
        if not present:
            verdict = "not timed"
        elif len(present) > 1:
            verdict = "mixed"
        else:
            now_pct = share(present.pop())
            verdict = ("too loose" if budget > now_pct + 0.05 else "too tight" if budget < now_pct - 0.05 else "right")
            verdict += f" {abs(budget - now_pct):.0f}%" if verdict != "right" else f" {now_pct:.0f}%"
        report.append(f"{level:14} {name:18} {time:9.1f} {clock:7.1f} {inside:7.1f} {share(delay):6.1f}% {budget:6d}%  "
                      f"{verdict:16} {shown(now):>7} {shown(then):>7}  {pin} {data} ({kind})")
    report += ["", "hold: the smallest minimum delay that the top's side allows, over the hold corners",
               f"{'group':14} {'interface':18} {'pin time':>9} {'clock':>7} {'inside':>7} {'delay':>9} {'budget':>9} "
               f"{'present':>8} {'bank':>7} {'then':>7}  pin"]
    for level, name, _ in GROUPS:
        entry = worst.get(("hold", (level, name)))
        if entry is None:
            raise Failure(f"no pin of the group {name} timed for hold")
        delay, pin, data, corner, kind, time, clock, inside = entry
        budget = math.floor(delay - args.hold_margin_pct * period / 100)
        flag = ""
        now, then, present = bank_figures("hold", (level, name), budget)
        if present and delay < max(present):
            status = 1
            flag = f"  FAIL below the present {max(present):g} ps"
        present_text = "-" if not present else f"{max(present):.1f}ps" if len(present) == 1 else "mixed"
        report.append(f"{level:14} {name:18} {time:9.1f} {clock:7.1f} {inside:7.1f} {delay:7.1f}ps {budget:7d}ps "
                      f"{present_text:>8} {shown(now):>7} {shown(then):>7}  {pin} {data} at {corner} ({kind}){flag}")
    notes = sorted({(check, group[1], pin) for (check, group), names in untimed.items() for pin in names})
    if notes:
        report += ["", "untimed pins (no check in the view or no reader in the top): "
                   + ", ".join(sorted({pin for _, _, pin in notes}))]
    text = "\n".join(headers + [""] + report) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"port budgets: {failure}", file=sys.stderr)
        sys.exit(2)
