import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="worst setup and hold path of each mode and corner in a sign-off timing folder, split into its parts")
parser.add_argument("timing", help="the sign-off run's timing folder, with MODE/CORNER/setup.rpt and hold.rpt, "
                    "or with --flat the flat timing check's folder, with MODE_CORNER.log")
parser.add_argument("--flat", action="store_true")
parser.add_argument("--modes", default="func,shift,bist")
parser.add_argument("--corners", default="slow_1p08V_125C,fast_1p32V_m40C")
parser.add_argument("--paths", help="write the worst paths in full to this file")
arguments = parser.parse_args()

number = re.compile(r"^-?\d+(\.\d+)?$")


def split_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: ") and "slack" in block:
            paths.append(block)
    return paths


# The arrival part runs to "data arrival time", the required part to "data
# required time". A line with a fanout column is a cell's output, one without
# it an input pin, whose delay is the wire's.
def parse(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M).group(1))
    parts = {"launch": 0.0, "capture": 0.0, "cell": 0.0, "wire": 0.0, "external": 0.0, "library": 0.0,
             "uncertainty": 0.0, "pessimism": 0.0, "cells": 0}
    section = "arrival"
    clock_done = False
    edge = 0.0
    # Without the fanout column a pin is an input when the next line is an
    # output of the same instance.
    fanout_column = "Fanout" in block
    lines = block.splitlines()
    pins = [line.split()[-2] if line.rstrip().endswith(")") and len(line.split()) >= 4 else "" for line in lines]
    for index, line in enumerate(lines):
        tokens = line.split()
        values = []
        while tokens and number.match(tokens[0]):
            values.append(float(tokens.pop(0)))
        text = " ".join(tokens)
        keyword = text[2:] if text[:2] in ("^ ", "v ") else text
        if text.startswith("data arrival time"):
            section = "required"
            clock_done = False
            continue
        if text.startswith("data required time"):
            break
        if not values or not text:
            continue
        delay = values[-2] if len(values) >= 2 else 0.0
        time = values[-1]
        if text.startswith("clock ") and "edge" in text:
            edge = time
            continue
        if text in ("clock source latency",) or text.startswith("clock network delay"):
            parts["launch" if section == "arrival" else "capture"] += delay
            continue
        if keyword in ("input external delay", "output external delay"):
            parts["external"] += delay
            clock_done = section == "arrival"
            continue
        if text == "clock uncertainty":
            parts["uncertainty"] += delay
            continue
        if text == "clock reconvergence pessimism":
            parts["pessimism"] += delay
            continue
        if text.startswith("library "):
            parts["library"] += delay
            continue
        if not text[:1] in "^v":
            continue
        pin = text.split()[1]
        if section == "arrival":
            if not clock_done:
                if pin.startswith(start + "/") or pin == start:
                    parts["launch"] += time - edge if pin != start else 0.0
                    clock_done = True
                continue
            following = pins[index + 1] if index + 1 < len(pins) else ""
            same_instance = following and following.rsplit("/", 1)[0] == pin.rsplit("/", 1)[0]
            if (fanout_column and len(values) >= 4) or (not fanout_column and not same_instance):
                parts["cell"] += delay
                parts["cells"] += 1
            else:
                parts["wire"] += delay
        else:
            if not clock_done and (pin.startswith(end + "/") or pin == end):
                parts["capture"] += time - edge
                clock_done = True
    return start, end, group.group(1) if group else "-", slack, parts


header = ("mode", "corner", "check", "slack", "launch", "capture", "cells", "wire", "external", "library", "uncert",
          "group", "startpoint", "endpoint")
print("\t".join(header))
full = open(arguments.paths, "w") if arguments.paths else None
missing = 0
for mode in arguments.modes.split(","):
    for corner in arguments.corners.split(","):
        for check in ("setup", "hold"):
            if arguments.flat:
                path = os.path.join(arguments.timing, f"{mode}_{corner}.log")
            else:
                path = os.path.join(arguments.timing, mode, corner, f"{check}.rpt")
            if not os.path.exists(path):
                print(f"missing {path}", file=sys.stderr)
                missing += 1
                continue
            blocks = split_paths(open(path).read())
            if arguments.flat:
                kind = "max" if check == "setup" else "min"
                blocks = [block for block in blocks if re.search(rf"^Path Type: {kind}$", block, re.M)]
            if not blocks:
                print(f"no {check} paths in {path}", file=sys.stderr)
                missing += 1
                continue
            parsed = sorted((parse(block) + (block,) for block in blocks), key=lambda item: item[3])
            start, end, group, slack, parts, block = parsed[0]
            print("\t".join([mode, corner.split("_")[0], check, f"{slack:.3f}", f"{parts['launch']:.3f}",
                             f"{parts['capture']:.3f}", f"{parts['cell']:.3f}/{parts['cells']}", f"{parts['wire']:.3f}",
                             f"{parts['external']:.3f}", f"{parts['library']:.3f}", f"{parts['uncertainty']:.3f}",
                             group, start, end]))
            if full:
                full.write(f"\n==== {mode} {corner} {check}\n{block}\n")
sys.exit(1 if missing else 0)
