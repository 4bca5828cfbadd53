import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="timing and power tables of a release, per level and mode, in reStructuredText")
parser.add_argument("--core-report", required=True, help="the partition's sign-off report.json")
parser.add_argument("--chip-report", required=True, help="the chip's sign-off report.json")
parser.add_argument("--flat", required=True, help="the flat timing check's report")
parser.add_argument("--power", required=True, help="the power and drop check's report")
arguments = parser.parse_args()

MODES = ("func", "shift", "bist")
CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
problems = []


def figures(path):
    with open(path) as file:
        report = json.load(file)
    if report.get("verdict") != "PASS":
        problems.append(f"{path}: verdict {report.get('verdict')}")
    return report["figures"]


def view_slack(figures_of, level, mode, corner, kind):
    # the chip's test modes have corners of their own, named after the mode
    names = [f"{kind}_slack_{mode}_{corner}_ns", f"{kind}_slack_{mode}_{mode}_{corner}_ns"]
    for name in names:
        if name in figures_of:
            return figures_of[name]
    problems.append(f"{level}: no {kind} slack of {mode} at {corner}")
    return None


def flat_rows(path):
    rows = {}
    in_table = False
    with open(path) as file:
        for line in file:
            if line.startswith("mode   corner  setup wns"):
                in_table = True
                continue
            if in_table:
                fields = line.split()
                if not fields:
                    break
                if len(fields) != 7:
                    problems.append(f"{path}: unparsed line '{line.strip()}'")
                    continue
                rows[(fields[0], fields[1])] = (float(fields[2]), float(fields[4]))
    if not rows:
        problems.append(f"{path}: no design slack table")
    return rows


def power_rows(path):
    rows = {}
    pattern = re.compile(r"^(fsi_core|radome_fsi)\s+(func|bist|shift)\s+([\d.]+)\s+(?:([\d.]+)\s+)?([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\w+)$")
    with open(path) as file:
        for line in file:
            match = pattern.match(line.strip())
            if match:
                level, mode, power, pads, vdd, vss, activity, result = match.groups()
                rows[(level, mode)] = (power, pads or "", vdd, vss, result)
    for level in ("fsi_core", "radome_fsi"):
        for mode in MODES:
            if (level, mode) not in rows:
                problems.append(f"{path}: no row for {level} {mode}")
    return rows


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ns(value):
    return "-" if value is None else f"{value:+.3f}"


core = figures(arguments.core_report)
chip = figures(arguments.chip_report)
flat = flat_rows(arguments.flat)
power = power_rows(arguments.power)

timing = []
for mode in MODES:
    for short, corner in CORNERS:
        core_setup = view_slack(core, "fsi_core", mode, corner, "setup")
        core_hold = view_slack(core, "fsi_core", mode, corner, "hold")
        chip_setup = view_slack(chip, "radome_fsi", mode, corner, "setup")
        chip_hold = view_slack(chip, "radome_fsi", mode, corner, "hold")
        if (mode, short) not in flat:
            problems.append(f"flat timing: no row for {mode} {short}")
        flat_setup, flat_hold = flat.get((mode, short), (None, None))
        timing.append([mode, short, ns(core_setup), ns(core_hold), ns(chip_setup), ns(chip_hold), ns(flat_setup), ns(flat_hold)])

print("Timing, worst slack in ns")
print()
print(table(["mode", "corner", "fsi_core setup", "fsi_core hold", "chip views setup", "chip views hold",
             "chip flat setup", "chip flat hold"], timing))
print()

drops = []
for level in ("fsi_core", "radome_fsi"):
    for mode in MODES:
        power_mw, pads_mw, vdd, vss, result = power.get((level, mode), ("-", "", "-", "-", "missing"))
        drops.append([level, mode, power_mw, pads_mw or "-", vdd, vss, result])

print("Power and static drop per rail, limit 1.5%")
print()
print(table(["level", "mode", "power mW", "pads mW", "VDD drop %", "VSS drop %", "result"], drops))

if problems:
    for problem in problems:
        print(f"release_tables: {problem}", file=sys.stderr)
    sys.exit(1)
