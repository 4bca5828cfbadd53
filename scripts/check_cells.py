#!/usr/bin/env python3
"""Holds a synthesized netlist to the specification's planned cell count."""

import argparse
import re
import sys
from pathlib import Path

PLANNED_CELLS = 32000
ALLOWANCE = 1.5
# buffers and ties are left out, as sign-off's logic_cells does
SKIPPED = re.compile(r"sg13g2_(buf|tie|dlygate|antenna|fill|decap)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default="fsi_core")
    parser.add_argument("--limit", type=int, default=int(PLANNED_CELLS * ALLOWANCE))
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"{args.netlist} does not exist")
    text = args.netlist.read_text()
    body = re.search(rf"^\s*module\s+{re.escape(args.top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"{args.netlist} has no module {args.top}")
    cells = [cell for cell, _ in INSTANCE.findall(body[1]) if cell not in KEYWORDS]
    if not cells:
        sys.exit(f"{args.top} in {args.netlist} holds no cells")
    macros = [cell for cell in cells if cell.startswith("RM_")]
    logic = [cell for cell in cells if not SKIPPED.match(cell) and not cell.startswith("RM_")]
    print(f"{args.top}: {len(logic)} logic cells (limit {args.limit}), {len(cells)} in all, {len(macros)} macros")
    if len(logic) > args.limit:
        sys.exit(f"{len(logic)} logic cells exceed the limit of {args.limit}")


if __name__ == "__main__":
    main()
