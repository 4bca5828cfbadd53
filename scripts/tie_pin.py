#!/usr/bin/env python3
"""Copy a netlist with input pins of named instances tied to constants, to make a faulty case."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*\w+\s+)(\\\S+\s|\w+)(\s*\()(.*?)(\)\s*;)", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("case", help="lines of instance, pin and constant; an instance ending in * matches by prefix")
    parser.add_argument("output")
    args = parser.parse_args()

    faults = []
    with open(args.case) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                faults.append(line.split())
    with open(args.netlist) as handle:
        text = handle.read()

    tied = {index: 0 for index in range(len(faults))}

    def tie(match):
        lead, name, opening, pins, closing = match.groups()
        plain = name.strip().lstrip("\\")
        for index, (pattern, pin, value) in enumerate(faults):
            if not (plain.startswith(pattern[:-1]) if pattern.endswith("*") else plain == pattern):
                continue
            pins, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)" % re.escape(pin), ".%s(%s)" % (pin, value), pins)
            tied[index] += count
        return lead + name + opening + pins + closing

    text = INSTANCE.sub(tie, text)
    for index, (pattern, pin, value) in enumerate(faults):
        if tied[index] != 1:
            print(f"tie_pin: {pattern} {pin} matched {tied[index]} pins, not one", file=sys.stderr)
            return 1
        print(f"tie_pin: {pattern} {pin} tied to {value}")
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
