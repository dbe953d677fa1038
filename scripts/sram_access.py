#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

BANK_MACROS = [f"way{w}" for w in range(8)] + ["age"]
TOP_MACROS = ["tracker", "beat0", "beat1"]
CELLS = {"age": "fakeram7_256x32", "tracker": "fakeram7_128x64", "beat0": "fakeram7_64x256",
         "beat1": "fakeram7_64x256", **{f"way{w}": "fakeram_256x64" for w in range(8)}}
PINS = {"age": "u_age.u_macro", "tracker": "u_tracker.u_sram.u_macro",
        "beat0": "u_dirty_buffer.u_beat0.u_macro", "beat1": "u_dirty_buffer.u_beat1.u_macro",
        **{f"way{w}": f"g_way[{w}].u_tag.u_macro" for w in range(8)}}
GATE = "ICGx1_ASAP7_75t_R"
GATE_LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"

# ce duty of the monitor against the sign-off's netlist activity of the same run
DUTY_TOLERANCE = 0.002

errors = []


def fail(message):
    errors.append(message)
    print(f"FAIL {message}")


def read_counts(path):
    macros = {}
    scanners = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"(sram|scanner) tsf_tb\.dut\.(\S+?)\.u_sram_access\S* +(?:(\S+) +)?(run|window) +(.*)", line)
        if not match:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line}")
        kind, unit, macro, scope, fields = match.groups()
        values = {}
        for field in fields.split():
            key, _, value = field.partition("=")
            if not value.isdigit():
                raise SystemExit(f"FAIL {path}:{number}: bad field {field}")
            values[key] = int(value)
        bank = re.match(r"u_bank(\d)\.u_pipeline$", unit)
        owner = f"bank{bank.group(1)}" if bank else "top"
        if kind == "scanner":
            scanners[(owner, scope)] = values
        else:
            macros[(owner, macro, scope)] = values
    return macros, scanners


def read_activity(path, names):
    found = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in names:
                    found[name] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(set(names) - set(found))
    if missing:
        raise SystemExit(f"FAIL {path}: no activity for {', '.join(missing)}")
    return found


# the kit gives the macros' clock pin energy flat over slew, and a table that is not is refused
def clock_energy(liberty, cell):
    text = Path(liberty).read_text()
    match = re.search(r"pin\(clk\)\s*\{.*?rise_power\([^)]*\)\s*\{.*?values\s*\(\"([^\"]*)\"\).*?"
                      r"fall_power\([^)]*\)\s*\{.*?values\s*\(\"([^\"]*)\"\)", text, re.S)
    if not match or f"cell({cell})" not in text.replace(" ", ""):
        raise SystemExit(f"FAIL {liberty}: no clock pin energy for {cell}")
    energies = []
    for group in match.groups():
        values = {float(value) for value in group.split(",")}
        if len(values) != 1:
            raise SystemExit(f"FAIL {liberty}: clock pin energy of {cell} depends on slew ({group})")
        energies.append(values.pop())
    return energies


def macro_liberties(power_tcl):
    text = Path(power_tcl).read_text()
    libraries = {}
    for path in re.findall(r'"([^"]*macro\d+\.lib)"', text):
        local = Path(power_tcl).parent / Path(path).name
        name = re.search(r"^library\s*\((\S+)\)", local.read_text(), re.M)
        if name:
            libraries[name.group(1)] = local
    return libraries


def read_instances(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        raise SystemExit(f"FAIL {path}: not a power table")
    for line in lines[1:]:
        name, cell, *power = line.split("\t")
        rows[name] = (cell, [float(value) for value in power])
    return rows


def share(values, keys):
    return sum(values.get(key, 0) for key in keys) / values["cycles"]


def check_counts(macros, scanners, log):
    expected = [(f"bank{b}", m) for b in range(4) for m in BANK_MACROS] + [("top", m) for m in TOP_MACROS]
    window = re.search(r"^window (\d+) cycles: offered (\d+)", log, re.M)
    run = re.search(r"^test workload: (\d+) cycles", log, re.M)
    if not window or not run:
        raise SystemExit("FAIL the run's log holds no window or cycle count")
    for owner, macro in expected:
        for scope in ("run", "window"):
            values = macros.get((owner, macro, scope))
            if values is None:
                fail(f"no counts for {owner} {macro} over the {scope}")
                continue
            total = sum(value for key, value in values.items() if key != "cycles")
            if total != values["cycles"]:
                fail(f"{owner} {macro} {scope}: the counts add up to {total} of {values['cycles']} cycles")
            if values.get("UNATTRIBUTED", 0):
                fail(f"{owner} {macro} {scope}: {values['UNATTRIBUTED']} accesses match no unit")
    for (owner, macro, scope), values in macros.items():
        limit = int(window.group(1)) if scope == "window" else int(run.group(1))
        if abs(values["cycles"] - limit) > 1:
            fail(f"{owner} {macro} counts {values['cycles']} cycles over the {scope}, the bench {limit}")
    for bank in range(4):
        for scope in ("run", "window"):
            if (f"bank{bank}", scope) not in scanners:
                fail(f"no scanner outcomes for bank {bank} over the {scope}")
    return int(window.group(1))


def check_duty(macros, level, activity_tcl, run_log):
    owner = "bank0" if level == "bank" else "top"
    names = BANK_MACROS if level == "bank" else TOP_MACROS
    pins = {}
    for macro in names:
        pins[macro] = {pin: f"{PINS[macro]}.{pin}" for pin in ("ce_in", "we_in", "clk")}
    activity = read_activity(activity_tcl, {name for pin in pins.values() for name in pin.values()})
    edges = re.search(r"^SIGNOFF clock clk (\S+) (\d+)", Path(run_log).read_text(), re.M)
    if not edges:
        raise SystemExit(f"FAIL {run_log}: no clock line")
    rows = []
    for macro in names:
        values = macros[(owner, macro, "run")]
        if abs(values["cycles"] - int(edges.group(2))) > 1:
            fail(f"{owner} {macro}: {values['cycles']} cycles against {edges.group(2)} clock edges of the sign-off's run")
        busy = 1 - values["IDLE"] / values["cycles"]
        duty = activity[pins[macro]["ce_in"]][1]
        rows.append((macro, busy, duty))
        if abs(busy - duty) > DUTY_TOLERANCE:
            fail(f"{owner} {macro}: ce high in {busy:.4f} of the cycles, the sign-off's activity {duty:.4f}")
        if level == "top":
            written = share(values, [key for key in values if key.startswith("WRITE")])
            we_duty = activity[pins[macro]["we_in"]][1]
            if abs(written - we_duty) > DUTY_TOLERANCE:
                fail(f"top {macro}: written in {written:.4f} of the cycles, the sign-off's we_in {we_duty:.4f}")
    return rows, activity, float(edges.group(1))


# one clock gate per macro at TT, its enable at the sign-off's ce activity and its output at the gated rate
def gate_power(gates, period_ns, clock_slew_ns, out):
    netlist = out / "gates.v"
    ports = ", ".join(["clk", "se"] + [f"enable_{name}" for name, _ in gates] + [f"gclk_{name}" for name, _ in gates])
    lines = [f"module gates ({ports});", "  input clk;", "  input se;"]
    for name, _ in gates:
        lines += [f"  input enable_{name};", f"  output gclk_{name};"]
    for name, _ in gates:
        lines.append(f"  {GATE} gate_{name} (.CLK(clk), .ENA(enable_{name}), .SE(se), .GCLK(gclk_{name}));")
    lines.append("endmodule")
    netlist.write_text("\n".join(lines) + "\n")
    script = out / "gates.tcl"
    commands = [f"read_liberty {GATE_LIBERTY}", f"read_verilog {netlist}", "link_design gates",
                "set_cmd_units -time ns -capacitance pF",
                f"create_clock -name clk -period {period_ns} [get_ports clk]",
                f"set_input_transition {clock_slew_ns} [get_ports clk]",
                "set_power_activity -input_ports se -activity 0 -duty 0"]
    for name, (enable_rate, enable_duty, active, load_pf) in gates:
        commands += [f"set_load {load_pf} [get_ports gclk_{name}]",
                     f"set_power_activity -input_ports enable_{name} -activity {enable_rate * period_ns * 1e-9} -duty {enable_duty}",
                     f"set_power_activity -pins gate_{name}/GCLK -activity {2 * active} -duty {active / 2}"]
    for name, _ in gates:
        commands.append(f'puts "GATE {name} [sta::instance_power [get_cells gate_{name}] [sta::cmd_scene]]"')
    script.write_text("\n".join(commands) + "\nexit\n")
    result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    (out / "gates.log").write_text(result.stdout + result.stderr)
    power = {}
    for name, *values in re.findall(r"^GATE (\S+) (\S+) (\S+) (\S+) (\S+)", result.stdout, re.M):
        power[name] = [float(value) for value in values]
    if result.returncode != 0 or set(power) != {name for name, _ in gates}:
        raise SystemExit(f"FAIL the clock gate power did not run, see {out / 'gates.log'}")
    return power


def grid(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(text + [rule, ""])


BANK_COLUMNS = [("lookup", ["READ_LOOKUP", "READ_REPLAY"]), ("scanner", ["READ_SCANNER"]),
                ("update", ["WRITE_UPDATE", "WRITE_CANCEL"]), ("fill", ["WRITE_FILL"]),
                ("scanner", ["WRITE_SCANNER"]), ("clear", ["WRITE_CLEAR"])]
TOP_COLUMNS = [("response", ["READ_RESPONSE"]), ("retry", ["READ_RETRY"]), ("writeback", ["READ_WRITEBACK"]),
               ("recall", ["WRITE_RECALL"]), ("demand probe", ["WRITE_DEMAND"]), ("response", ["WRITE_RESPONSE"])]


def percent(values, keys):
    if not keys:
        return ""
    return f"{share(values, keys) * 100:.2f}"


def access_rows(macros, owner, names, columns, scope):
    rows = []
    for macro in names:
        values = macros[(owner, macro, scope)]
        reads = [key for key in values if key.startswith("READ")]
        writes = [key for key in values if key.startswith("WRITE")]
        rows.append([macro, percent(values, reads), percent(values, writes), percent(values, ["IDLE"])]
                    + [percent(values, keys) for _, keys in columns]
                    + [percent(values, ["BEFORE_RESET"])])
    return rows


def tables(macros, scanners, savings, window_idle, gate, reports, bank_saving, bank_cost, top_saving, top_cost, bank_after, top_after):
    text = []
    bank_header = ["macro", "read %", "write %", "idle %", "lookup read", "scanner read", "update write",
                   "fill write", "scanner write", "clear write", "before reset"]
    top_header = ["macro", "read %", "write %", "idle %", "response read", "retry read", "writeback read",
                  "recall write", "demand write", "response write", "before reset"]
    for scope in ("run", "window"):
        text.append(f"bank 0, {scope}\n")
        text.append(grid(bank_header, access_rows(macros, "bank0", BANK_MACROS, BANK_COLUMNS, scope)))
        text.append(f"top, {scope}\n")
        top_rows = access_rows(macros, "top", ["tracker"], TOP_COLUMNS[:5] + [("", [])], scope)
        top_rows += access_rows(macros, "top", ["beat0", "beat1"],
                                [("", [])] * 2 + [TOP_COLUMNS[2]] + [("", [])] * 2 + [TOP_COLUMNS[5]], scope)
        text.append(grid(top_header, top_rows))
        spread = []
        for macro in BANK_MACROS:
            per_bank = [macros[(f"bank{b}", macro, scope)] for b in range(4)]
            row = [macro]
            for select in (lambda v: [k for k in v if k.startswith("READ")], lambda v: [k for k in v if k.startswith("WRITE")],
                           lambda v: ["IDLE"], lambda v: ["READ_SCANNER"]):
                shares = [share(values, select(values)) * 100 for values in per_bank]
                row.append(f"{min(shares):.2f} to {max(shares):.2f}")
            spread.append(row)
        text.append(f"four banks, {scope}\n")
        text.append(grid(["macro", "read %", "write %", "idle %", "scanner read %"], spread))
        rows = []
        for bank in range(4):
            values = scanners[(f"bank{bank}", scope)]
            way = macros[(f"bank{bank}", "way0", scope)]
            reads = way["READ_SCANNER"]
            free = values["BANK_IDLE"] + reads
            rows.append([bank, reads, f"{reads / values['cycles'] * 100:.1f}", f"{reads / free * 100:.1f}",
                         values["SCAN_NOMINATED"], f"{values['SCAN_NOMINATED'] / reads * 100:.1f}",
                         values["SCAN_NOT_FULL"], values["SCAN_HIGH_WATER"], values["SCAN_FOLLOWED"]])
        text.append(f"scanner, {scope}\n")
        text.append(grid(["bank", "reads", "% of cycles", "% of free slots", "nominated", "% of reads",
                          "set not full", "pool at high water", "set read next"], rows))
    rows = []
    for (level, macro), (clock_mw, idle, saving) in savings.items():
        cost = gate[f"{level}_{macro}"][3] * 1e3
        steady = window_idle[(level, macro)]
        rows.append([level, macro, f"{clock_mw:.3f}", f"{idle * 100:.2f}", f"{saving:.3f}", f"{cost * 1e3:.2f}",
                     f"{saving - cost:.3f}", f"{steady * 100:.2f}", f"{clock_mw * steady - cost:.3f}"])
    text.append("saving per macro\n")
    text.append(grid(["level", "macro", "clock pin mW", "idle %", "saving mW", "gate uW", "net mW",
                      "window idle %", "window net mW"], rows))
    rows = [["bank", f"{reports['bank']['power_mw']:.2f}", f"{bank_saving:.2f}", f"{bank_cost:.3f}", f"{bank_after:.2f}"],
            ["top, own SRAMs", "", f"{top_saving:.2f}", f"{top_cost:.3f}", ""],
            ["top, four banks", "", f"{4 * bank_saving:.2f}", f"{4 * bank_cost:.3f}", ""],
            ["top", f"{reports['top']['power_mw']:.2f}", f"{top_saving + 4 * bank_saving:.2f}",
             f"{top_cost + 4 * bank_cost:.3f}", f"{top_after:.2f}"]]
    text.append("saving per level\n")
    text.append(grid(["level", "release 1.2 mW", "saving mW", "gates mW", "estimate mW"], rows))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off folder holding tsf_bank and torrent_sf")
    parser.add_argument("--limits", nargs=2, required=True, help="limits of the bank and of the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-slew-ns", type=float, default=0.04)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    signoff = Path(arguments.signoff)

    macros, scanners = read_counts(arguments.counts)
    check_counts(macros, scanners, Path(arguments.log).read_text())

    levels = {"bank": signoff / "tsf_bank", "top": signoff / "torrent_sf"}
    limits = {level: tomllib.loads(Path(path).read_text())["power"]["macro_mw"]
              for level, path in zip(levels, arguments.limits)}
    reports = {level: json.loads((folder / "report.json").read_text())["figures"] for level, folder in levels.items()}
    lines = []
    savings = {}
    window_idle = {}
    gates = []
    rates = {}
    for level, folder in levels.items():
        rows, activity, period_ns = check_duty(macros, level, folder / "activity" / "activity.tcl",
                                               folder / "activity" / "run.log")
        for macro, busy, duty in rows:
            lines.append(f"duty {level} {macro} monitor {busy:.4f} sign-off {duty:.4f}")
        instances = read_instances(folder / "power" / "instances.tsv")
        liberties = macro_liberties(folder / "power" / "power.tcl")

        # the sign-off's total: its instance table, the limits' power per macro, and at the top the banks' own runs
        table = sum(power[3] for _, power in instances.values()) * 1e3
        added = sum(limits[level].get(cell, 0.0) for cell, _ in instances.values())
        banks = sum(1 for cell, _ in instances.values() if cell == "tsf_bank")
        total = table + added + banks * reports["bank"]["power_mw"]
        if abs(total - reports[level]["power_mw"]) > 1e-3:
            fail(f"{level}: table {table:.3f} + macros {added:.3f} + banks gives {total:.3f} mW, the sign-off {reports[level]['power_mw']:.3f}")
        lines.append(f"total {level} table {table:.4f} macros {added:.4f} banks {banks} power {total:.4f} sign-off {reports[level]['power_mw']:.4f}")

        owner = "bank0" if level == "bank" else "top"
        for macro in (BANK_MACROS if level == "bank" else TOP_MACROS):
            cell = CELLS[macro]
            rise, fall = clock_energy(liberties[cell], cell)
            rate = activity[f"{PINS[macro]}.clk"][0]
            clock_mw = rate / 2 * (rise + fall) * 1e-12 * 1e3
            internal_mw = instances[PINS[macro]][1][0] * 1e3
            # the clock pin must carry nearly all of the macro's internal power for the arithmetic to hold
            if not 0.99 * internal_mw <= clock_mw <= internal_mw:
                fail(f"{level} {macro}: clock pin {clock_mw:.4f} mW against internal {internal_mw:.4f} mW")
            values = macros[(owner, macro, "run")]
            idle = values["IDLE"] / values["cycles"]
            savings[(level, macro)] = (clock_mw, idle, clock_mw * idle)
            window = macros[(owner, macro, "window")]
            window_idle[(level, macro)] = window["IDLE"] / window["cycles"]
            enable = activity[f"{PINS[macro]}.ce_in"]
            gates.append((f"{level}_{macro}", (enable[0], enable[1], 1 - idle, 0.025)))
            rates[level] = period_ns
            lines.append(f"clock {level} {macro} energy {rise} {fall} rate {rate:.6g} clock_mw {clock_mw:.4f} "
                         f"internal_mw {internal_mw:.4f} idle {idle:.4f} saving_mw {clock_mw * idle:.4f}")

    gate = gate_power(gates, rates["bank"], arguments.clock_slew_ns, out)
    for name, power in gate.items():
        lines.append(f"gate {name} internal_uw {power[0] * 1e6:.4f} switching_uw {power[1] * 1e6:.4f} "
                     f"leakage_uw {power[2] * 1e6:.5f} total_uw {power[3] * 1e6:.4f}")

    bank_saving = sum(saving for (level, _), (_, _, saving) in savings.items() if level == "bank")
    bank_cost = sum(power[3] for name, power in gate.items() if name.startswith("bank_")) * 1e3
    top_saving = sum(saving for (level, _), (_, _, saving) in savings.items() if level == "top")
    top_cost = sum(power[3] for name, power in gate.items() if name.startswith("top_")) * 1e3
    bank_after = reports["bank"]["power_mw"] - bank_saving + bank_cost
    top_after = reports["top"]["power_mw"] - top_saving + top_cost - 4 * (bank_saving - bank_cost)
    lines.append(f"level bank power {reports['bank']['power_mw']:.4f} saving {bank_saving:.4f} cost {bank_cost:.4f} after {bank_after:.4f}")
    lines.append(f"level top power {reports['top']['power_mw']:.4f} own_saving {top_saving:.4f} own_cost {top_cost:.4f} "
                 f"banks {4 * (bank_saving - bank_cost):.4f} after {top_after:.4f}")

    for scope in ("run", "window"):
        for (owner, macro, counted), values in sorted(macros.items()):
            if counted == scope:
                fields = " ".join(f"{key}={value / values['cycles'] * 100:.2f}" for key, value in values.items()
                                  if key != "cycles" and value)
                lines.append(f"share {scope} {owner} {macro} cycles={values['cycles']} {fields}")
        for bank in range(4):
            values = scanners[(f"bank{bank}", scope)]
            reads = macros[(f"bank{bank}", "way0", scope)]["READ_SCANNER"]
            results = sum(value for key, value in values.items() if key.startswith("SCAN_"))
            if abs(results - reads) > 2:
                fail(f"bank {bank} {scope}: {reads} scanner reads but {results} reach the update stage")
            fields = " ".join(f"{key}={value}" for key, value in values.items())
            lines.append(f"scanner {scope} bank{bank} reads={reads} {fields}")

    (out / "report.txt").write_text("\n".join(lines) + "\n")
    (out / "tables.rst").write_text(tables(macros, scanners, savings, window_idle, gate, reports, bank_saving, bank_cost,
                                           top_saving, top_cost, bank_after, top_after))
    print("\n".join(lines))
    if errors:
        print(f"sram-access: {len(errors)} checks failed")
        return 1
    print(f"sram-access: every check passed, figures in {out / 'report.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
