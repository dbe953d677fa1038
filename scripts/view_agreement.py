#!/usr/bin/env python3
"""Hold the top's timing through its banks' views to the flat timing of the same layouts."""

import argparse
import re
import sys

LINE = re.compile(r"^(flat|views) (\w+) (\w+): .*across the bank boundary setup (-?[\d.]+) ps, hold (-?[\d.]+) ps")


def read(path, kind):
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read().strip()
    except OSError as error:
        raise SystemExit(f"view agreement: {error}")
    found = LINE.match(text)
    if not found or found.group(1) != kind:
        raise SystemExit(f"view agreement: no {kind} summary in {path}: {text[:120]!r}")
    return found.group(2), found.group(3), float(found.group(4)), float(found.group(5))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("FLAT", "VIEWS"),
                        help="summary of the flat session and of the views session of one mode and corner")
    arguments = parser.parse_args()
    failed = 0
    for flat_path, views_path in arguments.pair:
        mode, corner, flat_setup, flat_hold = read(flat_path, "flat")
        views_mode, views_corner, views_setup, views_hold = read(views_path, "views")
        if (mode, corner) != (views_mode, views_corner):
            raise SystemExit(f"view agreement: {flat_path} is {mode} {corner}, {views_path} is {views_mode} {views_corner}")
        for check, flat, views in (("setup", flat_setup, views_setup), ("hold", flat_hold, views_hold)):
            difference = views - flat
            verdict = "ok" if abs(difference) <= arguments.limit else "FAIL"
            failed += verdict == "FAIL"
            print(f"view agreement {mode} {corner} {check}: flat {flat:.1f} ps, views {views:.1f} ps, "
                  f"difference {difference:+.1f} ps (limit {arguments.limit:g}) {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
