#!/usr/bin/env python3
"""Compare a block's Liberty view, arc by arc, with its own port-path timing.

The port-path timing is a table written by flow/common/port_timing.tcl in the
session that wrote the view, or in one with the same libraries, layout and
constraints. Checks are read at zero clock and data slew, delays at zero clock
slew and at the load that a timer reading the view sees on the pin: the given
output load of the session plus the pin's own capacitance in the view, which
stands for the level's wire to the port. Every arc must be on both sides.
"""

import argparse
import bisect
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAYS = {"rising_edge": "clock_to_output"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?|[{}();:,]')


class ViewError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    """Nested groups as (name, arguments, attributes, children)."""
    items = tokens(text)
    root = ("", [], {}, [])
    stack = [root]
    position = 0
    while position < len(items):
        word = items[position]
        if word == "}":
            if len(stack) == 1:
                raise ViewError("unbalanced braces")
            stack.pop()
            position += 1
            continue
        following = items[position + 1] if position + 1 < len(items) else ""
        if following == ":":
            end = items.index(";", position)
            stack[-1][2][word] = " ".join(items[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = items.index(")", position)
            arguments = [item.strip('"') for item in items[position + 2:end] if item != ","]
            after = items[end + 1] if end + 1 < len(items) else ""
            if after == "{":
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1][2].setdefault(word, arguments)
                position = end + (2 if after == ";" else 1)
        else:
            position += 1
    if len(stack) != 1:
        raise ViewError("file ends inside a group")
    return root


def numbers(values):
    return [float(item) for item in ",".join(values).replace(" ", "").split(",") if item]


def interpolate(axis, values, point):
    """Linear on one axis, extrapolated at the ends as timers do."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, conditions):
    name, arguments, attributes, _ = table
    template = templates.get(arguments[0] if arguments else "scalar", {})
    variables = [template.get(f"variable_{n}") for n in (1, 2)]
    axes = [numbers(attributes.get(f"index_{n}", template.get(f"index_{n}", []))) for n in (1, 2)]
    values = numbers(attributes.get("values", []))
    if not values:
        raise ViewError(f"table {name} has no values")
    if variables[0] is None or len(values) == 1:
        return values[0]
    if variables[1] is None:
        return interpolate(axes[0], values, conditions[variables[0]])
    width = len(axes[1])
    rows = [interpolate(axes[1], values[row * width:(row + 1) * width], conditions[variables[1]])
            for row in range(len(axes[0]))]
    return interpolate(axes[0], rows, conditions[variables[0]])


def view_arcs(path, load):
    with open(path, encoding="ascii", errors="replace") as stream:
        root = parse(stream.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group")
    library = libraries[0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1][0]] = dict(group[2])
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: expected one cell, found {len(cells)}")
    conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                  "input_net_transition": 0.0}
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins += [member for member in group[3] if member[0] == "pin"]
    arcs = {}
    for pin in pins:
        port = pin[1][0]
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin", "")
            tables = {table[0]: table for table in timing[3]}
            if kind in CHECKS:
                for data, table in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                    if table in tables:
                        key = (CHECKS[kind], port, related, data)
                        value = table_value(tables[table], templates, conditions)
                        arcs[key] = max(arcs.get(key, value), value)
            elif kind in DELAYS:
                for data, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                    if table in tables:
                        own = pin[2].get(f"{data}_capacitance", pin[2].get("capacitance", "0"))
                        conditions["total_output_net_capacitance"] = load + float(own)
                        value = table_value(tables[table], templates, conditions)
                        late = (DELAYS[kind] + "_late", port, related, data)
                        early = (DELAYS[kind] + "_early", port, related, data)
                        arcs[late] = max(arcs.get(late, value), value)
                        arcs[early] = min(arcs.get(early, value), value)
            elif kind not in ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                arcs[(kind, port, related, "any")] = None
    return arcs


def session_arcs(path):
    """Arcs and, for each, the macros whose own views it rests on."""
    arcs = {}
    macros = {}
    with open(path, encoding="ascii") as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ViewError(f"{path}: expected six fields in '{line.strip()}'")
            kind, port, clock_pin, data, value, rests_on = fields
            arcs[(kind, port, clock_pin, data)] = float(value)
            if rests_on != "-":
                macros[(kind, port, clock_pin, data)] = rests_on
    return arcs, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--ports", required=True, help="port-path timing of the same corner")
    parser.add_argument("--load", type=float, default=10.0, help="output load of the session, fF")
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference, ps")
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()

    try:
        view = view_arcs(arguments.lib, arguments.load)
        session, macros = session_arcs(arguments.ports)
    except (OSError, ValueError, ViewError) as error:
        print(f"view timing: cannot compare: {error}")
        return 1
    if not view or not session:
        print(f"view timing: no arcs in {arguments.lib if not view else arguments.ports}")
        return 1

    only_view = sorted(key for key in view if key not in session)
    only_session = sorted(key for key in session if key not in view)
    compared = [(view[key] - session[key], key) for key in view if key in session]
    compared.sort(key=lambda item: -abs(item[0]))
    over = [item for item in compared if abs(item[0]) > arguments.limit]

    print(f"view timing: {arguments.lib} against {arguments.ports}, {len(compared)} arcs, limit {arguments.limit:g} ps")
    by_kind = {}
    for difference, key in compared:
        by_kind.setdefault(key[0], []).append((difference, key))
    for kind in sorted(by_kind):
        items = by_kind[kind]
        print(f"  {kind}: {len(items)} arcs, worst {items[0][0]:+.2f} ps")
        for difference, key in items[:arguments.worst]:
            note = f" (estimate, rests on {macros[key]})" if key in macros else ""
            print(f"    {key[1]} from {key[2]}, data {key[3]}: view {view[key]:.2f}, session {session[key]:.2f}, "
                  f"difference {difference:+.2f} ps{note}")
    for key in only_view[:20]:
        print(f"  only in the view: {key[0]} {key[1]} from {key[2]} {key[3]}")
    for key in only_session[:20]:
        print(f"  only in the session: {key[0]} {key[1]} from {key[2]} {key[3]}")
    resting = {}
    for _, key in compared:
        if key in macros:
            resting[macros[key]] = resting.get(macros[key], 0) + 1
    for names, count in sorted(resting.items()):
        print(f"  {count} arcs rest on the views of {names} and are estimates")
    if compared:
        difference, key = compared[0]
        print(f"view timing: largest difference {difference:+.2f} ps, {key[0]} {key[1]} from {key[2]}, data {key[3]}")
    failed = over or only_view or only_session
    print(f"view timing: {'FAIL' if failed else 'PASS'}: {len(over)} arcs over {arguments.limit:g} ps, "
          f"{len(only_view)} only in the view, {len(only_session)} only in the session")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
