#!/usr/bin/env python3
"""Worst slack of each group of the partition's boundary pins at the chip, timed through the
partition's views by the sign-off run and flat by make flat_timing, per mode at the slow and fast corners."""

import argparse
import os
import re
import sys

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")
SCAN_INPUTS = {f"adc_data[{bit}]" for bit in range(8)}
SCAN_OUTPUTS = {f"east_data[{bit}]" for bit in range(8)}

# group, flat_timing item, pins at the chip, whether paths start (input) or end (output) there
GROUPS = (
    ("adc", "adc_inputs", lambda pin: pin.startswith("adc_data[") or pin == "adc_frame", "input"),
    ("scan in", "scan_inputs", lambda pin: pin in SCAN_INPUTS, "input"),
    ("east data", "east_port", lambda pin: pin.startswith("east_data[") or pin == "east_valid", "output"),
    ("scan out", "scan_outputs", lambda pin: pin in SCAN_OUTPUTS, "output"),
    ("east_clk", "east_clk", lambda pin: pin == "east_clk", "output"),
    ("spi in", "spi_inputs", lambda pin: pin in ("spi_mosi", "spi_cs_n"), "input"),
    ("spi_miso", "spi_miso", lambda pin: pin == "spi_miso", "output"),
    ("status", "status_outputs", lambda pin: pin in ("irq", "bist_done", "bist_fail"), "output"),
    ("async", "async_inputs", lambda pin: pin in ("rst_n", "sweep_start"), "input"),
    ("test", "test_inputs", lambda pin: pin in ("scan_en", "test_mode"), "input"),
)

# Checks that must show paths in both runs. The status outputs and the
# asynchronous inputs have no hold check outside shift, east_clk is a clock
# there, and the test pins are constants. The scan groups are shown in shift only.
REQUIRED = {
    "func": {"adc": "max min", "east data": "max min", "spi in": "max min", "spi_miso": "max min",
             "status": "max", "async": "max"},
    "shift": {"adc": "max min", "scan in": "max min", "east data": "max min", "scan out": "max min",
              "east_clk": "max min", "spi in": "max min", "spi_miso": "max min", "status": "max min",
              "async": "max", "test": "max"},
}
REQUIRED["bist"] = REQUIRED["func"]

SLACK_LINE = re.compile(r"^slack\t(max|min)\t([a-z ]+)\t([01])\t(-?[0-9.]+)\t(\S+)\t(\S+)\s*$")


def view_folder(timing_dir, mode, corner):
    mode_dir = os.path.join(timing_dir, mode)
    if not os.path.isdir(mode_dir):
        raise ValueError(f"{mode_dir} is missing")
    names = [name for name in os.listdir(mode_dir)
             if name.startswith(f"{corner}_") or name.startswith(f"{mode}_{corner}_")]
    if len(names) != 1:
        raise ValueError(f"{mode_dir}: {len(names)} folders of the {corner} corner")
    return os.path.join(mode_dir, names[0])


def read_view(timing_dir, mode, corner):
    """Worst slack per group and check from the sign-off run's sta.tsv of one mode and corner."""
    path = os.path.join(view_folder(timing_dir, mode, corner), "sta.tsv")
    worst = {}
    ends = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("worst\t"):
                ends.add(line.split("\t")[1])
                continue
            if not line.startswith("slack\t"):
                continue
            match = SLACK_LINE.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            check, _kind, _output, slack, endpoint, startpoint = match.groups()
            for group, _item, member, side in GROUPS:
                pin = startpoint if side == "input" else endpoint
                if member(pin):
                    key = (group, check)
                    worst[key] = min(worst.get(key, float("inf")), float(slack))
    if ends != {"max", "min"}:
        raise ValueError(f"{path}: no worst max and min lines")
    return worst, path


def read_flat(flat_dir, mode, corner):
    """Worst slack per group and check from the rows of one flat_timing session."""
    path = os.path.join(flat_dir, f"{mode}_{corner}.rows")
    worst = {}
    items = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            row_mode, row_corner, item, check, value, _detail = fields
            items.add(item)
            if (row_mode, row_corner) != (mode, corner):
                raise ValueError(f"{path}: a row of {row_mode} {row_corner}")
            for group, flat_item, _member, _side in GROUPS:
                if item == flat_item and check in ("max", "min") and value != "none":
                    worst[(group, check)] = float(value)
    if "east_port" not in items:
        raise ValueError(f"{path}: no port rows")
    return worst, path


def cell(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="timing folder of the chip's sign-off run")
    parser.add_argument("--flat", required=True, help="folder of the flat_timing run, with MODE_CORNER.rows")
    parser.add_argument("--limit", type=float, default=0.05, help="difference in ns that is marked")
    args = parser.parse_args()

    failures = []
    marked = 0
    print(f"{'mode':<6} {'corner':<6} {'group':<10} {'setup view':>10} {'setup flat':>10} {'diff':>7}"
          f" {'hold view':>10} {'hold flat':>10} {'diff':>7}")
    for mode in MODES:
        for corner in CORNERS:
            try:
                view, view_path = read_view(args.views, mode, corner)
                flat, flat_path = read_flat(args.flat, mode, corner)
            except (OSError, ValueError) as error:
                failures.append(str(error))
                continue
            for group, _item, _member, _side in GROUPS:
                if group.startswith("scan") and mode != "shift":
                    continue
                required = REQUIRED[mode].get(group, "").split()
                columns = []
                shown = False
                for check in ("max", "min"):
                    in_view = view.get((group, check))
                    in_flat = flat.get((group, check))
                    shown = shown or in_view is not None or in_flat is not None
                    difference = ""
                    if in_view is not None and in_flat is not None:
                        delta = in_view - in_flat
                        difference = f"{delta:+.3f}" + ("*" if abs(delta) > args.limit else "")
                        marked += abs(delta) > args.limit
                    elif (in_view is None) != (in_flat is None):
                        failures.append(f"{mode} {corner} {group} {check}: paths in one run only"
                                        f" (view {cell(in_view)}, flat {cell(in_flat)})")
                    elif check in required:
                        failures.append(f"{mode} {corner} {group} {check}: no paths in either run")
                    for value in (in_view, in_flat):
                        if value is not None and value < 0:
                            failures.append(f"{mode} {corner} {group} {check}: slack {value:.3f} ns")
                    columns += [cell(in_view), cell(in_flat), difference]
                if shown or required:
                    print(f"{mode:<6} {corner:<6} {group:<10} {columns[0]:>10} {columns[1]:>10} {columns[2]:>7}"
                          f" {columns[3]:>10} {columns[4]:>10} {columns[5]:>7}")

    print(f"\n{marked} differences over {args.limit * 1000:.0f} ps, marked *")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"view_flat_table: {'PASS' if not failures else f'FAIL, {len(failures)} faults'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
