#!/usr/bin/env python3
"""Checks that each mode's Liberty views of the partition hold their own corner's delays:
every delay arc is present at every corner, and is slower at slow than at typ, and at typ than at fast."""

import argparse
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")

PIN = re.compile(r'^    pin\("([^"]+)"\) \{', re.M)
LIBRARY = re.compile(r'^library \(([^)]+)\)', re.M)
FIRST_VALUE = re.compile(r'(cell_rise|cell_fall)\([^)]*\) \{\s*values\("\s*([-0-9.eE+]+)')


def read_arcs(path, name):
    """First table entry of every cell_rise and cell_fall, keyed by pin, related pin, type and group."""
    with open(path) as handle:
        text = handle.read()
    library = LIBRARY.search(text)
    if not library or library.group(1).strip() != name:
        raise ValueError(f"{path}: library name is {library.group(1) if library else 'missing'}, not {name}")
    arcs = {}
    starts = [match.start() for match in PIN.finditer(text)] + [len(text)]
    for start, end in zip(starts, starts[1:]):
        block = text[start:end]
        pin = PIN.match(block).group(1)
        for index, group in enumerate(block.split("timing() {")[1:]):
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group)
            if not kind:
                raise ValueError(f"{path}: pin {pin}: a timing group without timing_type")
            early = "sdf_cond" in group
            for table, value in FIRST_VALUE.findall(group):
                key = (pin, related.group(1) if related else "-", kind.group(1), "early" if early else "late", table)
                if key in arcs:
                    key = key + (index,)
                arcs[key] = float(value)
    if not arcs:
        raise ValueError(f"{path}: no delay arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views, DESIGN_MODE_CORNER.lib")
    parser.add_argument("--design", default="fsi_core")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    args = parser.parse_args()

    failures = []
    print(f"{'mode':<6} {'arcs':>5} {'slow/typ least':>15} {'typ/fast least':>15}")
    for mode in args.modes:
        views = {}
        for corner in CORNERS:
            name = f"{args.design}_{mode}_{corner}"
            try:
                views[corner] = read_arcs(os.path.join(args.views, f"{name}.lib"), name)
            except (OSError, ValueError) as error:
                failures.append(str(error))
        if len(views) != len(CORNERS):
            continue
        keys = set(views["slow"]) | set(views["typ"]) | set(views["fast"])
        ratios = {"slow/typ": [], "typ/fast": []}
        for key in sorted(keys, key=str):
            values = [views[corner].get(key) for corner in CORNERS]
            label = f"{mode} {key[0]} from {key[1]} ({key[2]}, {key[3]}, {key[4]})"
            if None in values:
                failures.append(f"{label}: missing at {', '.join(c for c, v in zip(CORNERS, values) if v is None)}")
                continue
            slow, typ, fast = values
            if not slow > typ > fast > 0:
                failures.append(f"{label}: {slow:.3f} ns slow, {typ:.3f} ns typ, {fast:.3f} ns fast")
                continue
            ratios["slow/typ"].append(slow / typ)
            ratios["typ/fast"].append(typ / fast)
        least = [f"{min(ratios[pair]):.2f}" if ratios[pair] else "-" for pair in ("slow/typ", "typ/fast")]
        print(f"{mode:<6} {len(keys):>5} {least[0]:>15} {least[1]:>15}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"view_delays: {'PASS' if not failures else f'FAIL, {len(failures)} faults'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
