#!/usr/bin/env python3
"""Table of power and static drop per level and mode from the power sessions' rows.

Each session writes one 'key value' pair a line. A session whose rows are
missing, incomplete or not numbers fails, as does a drop above the limit or
activity that reaches too few pins.
"""
import argparse
import math
import os
import sys

KEYS = ("pins", "annotated", "power_mw", "nodes_VDD", "drop_pct_VDD", "nodes_VSS", "drop_pct_VSS")


def read_rows(path):
    rows = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            parts = line.split()
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            value = float(parts[1])
            if not math.isfinite(value):
                raise ValueError(f"{path}:{number}: not a number: {line.strip()}")
            rows[parts[0]] = value
    missing = [key for key in KEYS if key not in rows]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="LEVEL:MODE:ROWS_FILE")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--min-activity-pct", type=float, required=True)
    args = parser.parse_args()

    failures = []
    lines = []
    for session in args.sessions:
        level, mode, path = session.split(":", 2)
        if not os.path.isfile(path):
            failures.append(f"FAIL {level} {mode}: no report {path}")
            continue
        try:
            rows = read_rows(path)
        except ValueError as error:
            failures.append(f"FAIL {level} {mode}: {error}")
            continue
        covered = 100.0 * rows["annotated"] / rows["pins"] if rows["pins"] else 0.0
        verdict = "pass"
        if covered < args.min_activity_pct:
            failures.append(f"FAIL {level} {mode}: activity on {covered:.1f} % of {rows['pins']:.0f} pins, "
                            f"at least {args.min_activity_pct:g} % needed")
            verdict = "FAIL"
        for rail in ("VDD", "VSS"):
            drop = rows[f"drop_pct_{rail}"]
            if rows[f"nodes_{rail}"] < 1:
                failures.append(f"FAIL {level} {mode}: no {rail} nodes in the drop report")
                verdict = "FAIL"
            elif drop > args.limit_pct:
                failures.append(f"FAIL {level} {mode}: {rail} drop {drop:.4f} % above {args.limit_pct:g} %")
                verdict = "FAIL"
        pads = rows.get("pads_mw")
        lines.append(f"{level:<11} {mode:<6} {rows['power_mw']:9.2f} {'' if pads is None else f'{pads:.2f}':>8} "
                     f"{rows['drop_pct_VDD']:11.4f} {rows['drop_pct_VSS']:11.4f} {covered:10.1f}  {verdict}")

    print(f"{'level':<11} {'mode':<6} {'power mW':>9} {'pads mW':>8} {'VDD drop %':>11} {'VSS drop %':>11} "
          f"{'activity %':>10}  result")
    for line in lines:
        print(line)
    print(f"\nlimit {args.limit_pct:g} % of the supply per rail; activity on at least {args.min_activity_pct:g} % of the pins")
    for failure in failures:
        print(failure)
    print(f"power_modes: {'FAIL' if failures else 'PASS'}, {len(lines)} of {len(args.sessions)} sessions reported")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
