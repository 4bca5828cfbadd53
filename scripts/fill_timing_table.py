import argparse
import sys

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
LABELS = ("before", "after")

parser = argparse.ArgumentParser(description="slack of the partition without and with the chip's fill")
parser.add_argument("rows", nargs="+", help="rows of scripts/fill_timing.tcl, one file a label")
parser.add_argument("--spef-before", help="nominal SPEF without fill, for the capacitance line")
parser.add_argument("--spef-after", help="nominal SPEF with fill")
arguments = parser.parse_args()

failures = []
slacks = {}
groups = {}
annotations = {}
for path in arguments.rows:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"cannot read {path}: {error.strerror}")
        continue
    for line in lines:
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "annotation" and len(fields) == 4:
                annotations[fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "slack" and len(fields) == 9 and fields[1] in LABELS and fields[2] in MODES \
                    and fields[3] in CORNERS and fields[4] in CHECKS:
                label, mode, corner, check = fields[1:5]
                slack = None if fields[5] == "none" else float(fields[5])
                slacks[label, mode, corner, check] = (slack, fields[7], fields[8])
            elif fields[0] == "group" and len(fields) == 7 and fields[1] in LABELS and fields[2] in MODES \
                    and fields[3] in CORNERS and fields[4] in CHECKS:
                groups[tuple(fields[1:6])] = float(fields[6])
            else:
                raise ValueError
        except ValueError:
            failures.append(f"unparsed line in {path}: {line}")

# wire capacitance of every net, summed, from the D_NET lines
def total_capacitance(path):
    total = 0.0
    nets = 0
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = line.split()
                scale = float(unit[1]) * {"PF": 1.0, "FF": 1e-3}[unit[2].upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    if scale is None or nets == 0:
        raise ValueError(f"{path} has no C_UNIT or no nets")
    return total * scale, nets

if arguments.spef_before and arguments.spef_after:
    try:
        before, nets_before = total_capacitance(arguments.spef_before)
        after, nets_after = total_capacitance(arguments.spef_after)
        print(f"wire capacitance, nominal: {before:.2f} pF on {nets_before} nets without fill, "
              f"{after:.2f} pF on {nets_after} nets with fill ({100 * (after / before - 1):+.1f}%)")
        if nets_before != nets_after:
            failures.append(f"the SPEFs hold {nets_before} and {nets_after} nets")
    except (OSError, ValueError) as error:
        failures.append(f"capacitance: {error}")
    print()

for label in LABELS:
    if label not in annotations:
        failures.append(f"{label}: no annotation row")
    elif sum(annotations[label]) > 0:
        failures.append(f"{label}: {annotations[label][0]} unannotated and {annotations[label][1]} partly annotated drivers")

print(f"{'mode':6} {'corner':6} {'check':6} {'before':>8} {'after':>8} {'change':>8}  worst path with fill")
for mode in MODES:
    for corner in CORNERS:
        for check in CHECKS:
            cells = []
            for label in LABELS:
                row = slacks.get((label, mode, corner, check))
                if row is None:
                    failures.append(f"{label} {mode} {corner} {check}: no row")
                    cells.append(None)
                elif row[0] is None:
                    failures.append(f"{label} {mode} {corner} {check}: no timed path")
                    cells.append(None)
                else:
                    if row[0] < 0:
                        failures.append(f"{label} {mode} {corner} {check}: slack {row[0]:.3f} ns")
                    cells.append(row[0])
            text = [f"{value:8.3f}" if value is not None else f"{'-':>8}" for value in cells]
            change = f"{cells[1] - cells[0]:+8.3f}" if None not in cells else f"{'-':>8}"
            worst = slacks.get(("after", mode, corner, check))
            ends = f"{worst[1]} -> {worst[2]}" if worst else "-"
            print(f"{mode:6} {corner:6} {check:6} {text[0]} {text[1]} {change}  {ends}")

print()
print(f"{'mode':6} {'corner':6} {'check':6} {'path group':14} {'before':>8} {'after':>8} {'change':>8}")
for mode in MODES:
    for corner in CORNERS:
        for check in CHECKS:
            names = sorted({key[4] for key in groups if key[1:4] == (mode, corner, check)})
            for name in names:
                before = groups.get(("before", mode, corner, check, name))
                after = groups.get(("after", mode, corner, check, name))
                if before is None or after is None:
                    failures.append(f"{mode} {corner} {check} {name}: path group timed only {'after' if before is None else 'before'}")
                    continue
                print(f"{mode:6} {corner:6} {check:6} {name:14} {before:8.3f} {after:8.3f} {after - before:+8.3f}")

print()
for failure in failures:
    print(f"FAIL {failure}")
print(f"fill_timing: {'PASS' if not failures else f'{len(failures)} failures'}")
sys.exit(1 if failures else 0)
