#!/usr/bin/env python3
"""Write the probe module of grid_check_tb for the RTL or for a flat netlist, whose bits are nets of their own."""

import argparse
import re
import sys

# port, instance path below fsi_core, width
PROBES = [
    ("phase_valid", "u_stream.u_cordic.phase_valid", 1),
    ("phase_first", "u_stream.u_cordic.phase_first", 1),
    ("phase_step", "u_stream.u_cordic.phase_step", 16),
    ("step", "u_stream.u_grid.step", 16),
    ("acc", "u_stream.u_grid.acc", 32),
    ("grid", "u_stream.u_grid.grid", 32),
    ("index", "u_stream.u_grid.index", 11),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", choices=("rtl", "netlist"))
    parser.add_argument("--core", default="grid_check_tb.dut.u_core")
    parser.add_argument("--netlist", help="the partition's netlist, to confirm that every probed net is there")
    args = parser.parse_args()

    nets = None
    if args.netlist:
        with open(args.netlist) as handle:
            nets = set(re.findall(r"^\s*wire\s+\\(\S+)\s", handle.read(), re.M))

    ports = ",\n".join(
        f"    output wire {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{port}" for port, _path, width in PROBES)
    lines = [f"module grid_probes (\n{ports}\n);", ""]
    missing = []
    for port, path, width in PROBES:
        if args.view == "rtl":
            lines.append(f"    assign {port} = {args.core}.{path};")
            continue
        for bit in range(width):
            name = f"{path}[{bit}]" if width > 1 else path
            if nets is not None and name not in nets:
                missing.append(name)
            target = f"{port}[{bit}]" if width > 1 else port
            lines.append(f"    assign {target} = {args.core}.\\{name} ;")
    lines += ["", "endmodule"]
    if missing:
        sys.exit(f"grid_probes: {len(missing)} nets missing from the netlist, {missing[0]} first")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
