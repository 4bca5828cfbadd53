#!/usr/bin/env python3
"""Table of the functional SRAM paths from the rows of the timing sessions, judged against the margins."""

import argparse
import sys


def read_rows(path, corner, check):
    header = []
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                header.append(line.lstrip("# "))
                continue
            fields = line.split("\t")
            if len(fields) != 9 or fields[0] != corner or fields[3] != check:
                raise ValueError(f"{path}: unexpected line: {line}")
            _corner, macro, kind, _check, slack, paths, foreign, start, end = fields
            rows[(macro, kind)] = (None if slack == "none" else float(slack), int(paths), int(foreign), start, end)
    if not rows:
        raise ValueError(f"{path}: no paths")
    return header, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("setup_rows", help="rows of the slow session")
    parser.add_argument("hold_rows", help="rows of the fast session")
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, default=0.0)
    args = parser.parse_args()

    try:
        setup_header, setup = read_rows(args.setup_rows, "slow", "max")
        hold_header, hold = read_rows(args.hold_rows, "fast", "min")
    except (OSError, ValueError) as error:
        print(f"sram_paths: {error}")
        return 1

    for line in setup_header + hold_header:
        print(line)
    print(f"setup margin {args.setup_margin:.2f} ns at the slow corner, hold margin {args.hold_margin:.2f} ns at the fast corner\n")
    print(f"{'macro':<10} {'path kind':<10} {'paths':>5} {'setup ns':>9} {'hold ns':>8}  result")
    failures = []
    for key in sorted(set(setup) | set(hold)):
        macro, kind = key
        wrapper = macro.rsplit(".", 1)[0]
        setup_slack, paths, setup_foreign, setup_start, setup_end = setup.get(key, (None, 0, 0, "-", "-"))
        hold_slack, hold_paths, hold_foreign, hold_start, hold_end = hold.get(key, (None, 0, 0, "-", "-"))
        problems = []
        if setup_slack is None or hold_slack is None:
            problems.append("no timed path")
        else:
            if setup_slack < args.setup_margin:
                problems.append(f"setup {setup_slack:.3f} ns from {setup_start} to {setup_end}")
            if hold_slack < args.hold_margin:
                problems.append(f"hold {hold_slack:.3f} ns from {hold_start} to {hold_end}")
        if setup_foreign or hold_foreign:
            problems.append(f"{max(setup_foreign, hold_foreign)} paths leave the wrapper")
        text = lambda slack: "-" if slack is None else f"{slack:.3f}"
        print(f"{wrapper:<10} {kind:<10} {paths:>5} {text(setup_slack):>9} {text(hold_slack):>8}  {'FAIL' if problems else 'pass'}")
        failures += [f"{wrapper} {kind}: {problem}" for problem in problems]

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"sram paths: {len(failures)} failures" if failures else "sram paths: passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
