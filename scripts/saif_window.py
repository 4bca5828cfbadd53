#!/usr/bin/env python3
"""Cut a SAIF file down to its dump window.

The simulator counts toggles from $dumpvars on, but its DURATION and T0 still
run from time zero. This gives both from the window's start, as the simulation
log reports it (POWER_WINDOW from_ps and to_ps).
"""
import argparse
import re
import sys


def window(log_name):
    found = {}
    with open(log_name) as log:
        for line in log:
            match = re.match(r"POWER_WINDOW (from|to)_ps (\d+)", line)
            if match:
                found[match.group(1)] = int(match.group(2))
    if set(found) != {"from", "to"} or found["to"] <= found["from"]:
        sys.exit(f"saif_window: no window in {log_name}")
    return found["from"], found["to"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("log")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    start, end = window(args.log)
    duration_seen = None
    nets = 0
    with open(args.saif) as source, open(args.output, "w") as output:
        for line in source:
            match = re.match(r"\(TIMESCALE 1ps\)", line)
            if line.startswith("(TIMESCALE") and not match:
                sys.exit(f"saif_window: {args.saif} is not in ps: {line.strip()}")
            match = re.match(r"\(DURATION (\d+)\)", line)
            if match:
                duration_seen = int(match.group(1))
                if duration_seen != end:
                    sys.exit(f"saif_window: DURATION {duration_seen} ps, but the window ends at {end} ps")
                line = f"(DURATION {end - start})\n"
            match = re.search(r"\(T0 (\d+)\)", line)
            if match:
                low = int(match.group(1)) - start
                if low < 0:
                    sys.exit(f"saif_window: T0 shorter than the time before the window: {line.strip()}")
                line = line[:match.start(1)] + str(low) + line[match.end(1):]
                nets += 1
            output.write(line)
    if duration_seen is None or nets == 0:
        sys.exit(f"saif_window: {args.saif} has no DURATION or no nets")
    print(f"saif_window: {nets} nets, window {start} to {end} ps")


if __name__ == "__main__":
    main()
