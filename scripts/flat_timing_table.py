#!/usr/bin/env python3
"""Tables of the chip's flat timing from the rows of its sessions, judged against zero slack and the SRAM margin."""

import argparse
import sys

MODES = ("func", "bist", "shift")
CORNERS = ("slow", "typ", "fast")
PORT_ITEMS = ("east_port", "adc_inputs", "spi_inputs", "spi_miso")


def read_rows(paths):
    rows = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise ValueError(f"{path}: unexpected line: {line.strip()}")
                mode, corner, item, check, value, detail = fields
                rows[(mode, corner, item, check)] = (value, detail)
    return rows


def number(value):
    return None if value == "none" else float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rows", nargs="+", help="rows of each mode and corner")
    parser.add_argument("--sram-setup-margin", type=float, required=True)
    args = parser.parse_args()

    try:
        rows = read_rows(args.rows)
    except (OSError, ValueError) as error:
        print(f"flat_timing: {error}")
        return 1

    failures = []

    def get(mode, corner, item, check):
        key = (mode, corner, item, check)
        if key not in rows:
            failures.append(f"{mode} {corner}: no {item} {check} row")
            return None, "-"
        value, detail = rows[key]
        return number(value), detail

    print("Design slack (ns)\n")
    print(f"{'mode':<6} {'corner':<6} {'setup wns':>10} {'setup tns':>10} {'hold wns':>9} {'hold tns':>9} {'unannotated':>12}")
    for mode in MODES:
        for corner in CORNERS:
            values = [get(mode, corner, "design", check)[0] for check in ("max_wns", "max_tns", "min_wns", "min_tns")]
            unannotated = [get(mode, corner, "parasitics", kind)[0] for kind in ("unannotated", "partially_annotated")]
            cells = ["-" if value is None else f"{value:.3f}" for value in values]
            counts = "-" if None in unannotated else f"{int(unannotated[0])}+{int(unannotated[1])}"
            print(f"{mode:<6} {corner:<6} {cells[0]:>10} {cells[1]:>10} {cells[2]:>9} {cells[3]:>9} {counts:>12}")
            for check, value in (("setup", values[0]), ("hold", values[2])):
                if value is not None and value < 0:
                    failures.append(f"{mode} {corner}: {check} wns {value:.3f} ns")
            if None not in unannotated and sum(unannotated) > 0:
                failures.append(f"{mode} {corner}: {int(unannotated[0])} unannotated and {int(unannotated[1])} partially annotated drivers")

    print("\nPort paths, worst slack (ns)\n")
    print(f"{'mode':<6} {'corner':<6} {'paths':<11} {'setup':>8} {'hold':>8}  worst setup path")
    for mode in MODES:
        for corner in CORNERS:
            for item in PORT_ITEMS:
                setup, setup_detail = get(mode, corner, item, "max")
                hold, hold_detail = get(mode, corner, item, "min")
                cells = ["none" if value is None else f"{value:.3f}" for value in (setup, hold)]
                print(f"{mode:<6} {corner:<6} {item:<11} {cells[0]:>8} {cells[1]:>8}  {setup_detail}")
                for check, value, detail in (("setup", setup, setup_detail), ("hold", hold, hold_detail)):
                    if value is not None and value < 0:
                        failures.append(f"{mode} {corner}: {item} {check} {value:.3f} ns, {detail}")
                if item == "east_port" and (setup is None or hold is None):
                    failures.append(f"{mode} {corner}: east port has no timed path")

    print(f"\nFunctional SRAM paths, func mode, worst slack (ns); setup margin {args.sram_setup_margin:.2f} ns at the slow corner\n")
    sram = sorted({(item, check) for (mode, corner, item, check) in rows if mode == "func" and item.startswith("sram ")})
    items = sorted({item for item, _check in sram})
    if not items:
        failures.append("no SRAM rows in func mode")
    print(f"{'macro':<16} {'path kind':<10}" + "".join(f" {corner + ' ' + check:>10}" for corner in CORNERS for check in ("setup", "hold")))
    for item in items:
        _sram, macro, kind = item.split(" ", 2)
        cells = []
        for corner in CORNERS:
            for check in ("max", "min"):
                value, detail = get("func", corner, item, check)
                cells.append("none" if value is None else f"{value:.3f}")
                if value is None:
                    failures.append(f"func {corner}: {macro} {kind} has no timed {check} path")
                    continue
                margin = args.sram_setup_margin if (corner, check) == ("slow", "max") else 0.0
                if value < margin:
                    failures.append(f"func {corner}: {macro} {kind} {'setup' if check == 'max' else 'hold'} {value:.3f} ns, {detail}")
        print(f"{macro:<16} {kind:<10}" + "".join(f" {cell:>10}" for cell in cells))

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flat_timing: {'PASS' if not failures else f'FAIL, {len(failures)} faults'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
