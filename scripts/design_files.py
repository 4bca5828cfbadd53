#!/usr/bin/env python3
"""Keeps the source lists of design.json and designs/fsi_core.json equal to rtl/files.f."""

import argparse
import json
import sys
from pathlib import Path

CHIP_TOP = "rtl/radome_fsi.v"


def listed(path):
    lines = (line.split("//")[0].split("#")[0].strip() for line in path.read_text().splitlines())
    return sorted(line for line in lines if line)


def expected(sources):
    partition = [name for name in sources if name != CHIP_TOP]
    return {"design.json": {"files": sources},
            "designs/fsi_core.json": {"files": partition, "bench_head": [CHIP_TOP]}}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--write", action="store_true", help="rewrite the lists instead of checking them")
    args = parser.parse_args()

    sources = listed(args.root / "rtl/files.f")
    if CHIP_TOP not in sources:
        sys.exit(f"rtl/files.f does not list {CHIP_TOP}")
    faults = []
    for name, wanted in expected(sources).items():
        path = args.root / name
        design = json.loads(path.read_text())
        bench_files = design["bench"]["files"]
        head = wanted.get("bench_head", [])
        if args.write:
            design["files"] = wanted["files"]
            design["bench"]["files"] = head + [file for file in bench_files if file not in head and file not in sources]
            path.write_text(json.dumps(design, indent=2) + "\n")
            continue
        if sorted(design["files"]) != wanted["files"]:
            missing = sorted(set(wanted["files"]) - set(design["files"]))
            extra = sorted(set(design["files"]) - set(wanted["files"]))
            faults.append(f"{name}: files differ from rtl/files.f (missing {missing}, extra {extra})")
        if bench_files[:len(head)] != head:
            faults.append(f"{name}: the bench files must begin with {head}")
        for file in design["files"] + bench_files:
            if not (args.root / file).is_file():
                faults.append(f"{name}: {file} does not exist")
    for fault in faults:
        print(fault)
    if faults:
        sys.exit(1)
    if not args.write:
        print("design files match rtl/files.f")


if __name__ == "__main__":
    main()
