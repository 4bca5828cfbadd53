#!/usr/bin/env python3
"""Carry a partition's port activity up to the chip.

Reads the nets of one instance of a SAIF file (the partition in its own bench)
and writes a SAIF file of the chip that gives every net joined to one of the
partition's pins that pin's activity: on the partition's pin, on the chip's
port and on every pin of the cells on those nets. A pad passes its signal
straight through, so its pin on either side sees the same toggles.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def module_text(netlist, module):
    with open(netlist) as source:
        text = source.read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(module), text, re.S)
    if not match:
        sys.exit(f"port_saif: no module {module} in {netlist}")
    return match.group(1)


def bits(text, name):
    width = re.search(r"\b(?:input|output|inout|wire)\s*\[(\d+):(\d+)\]\s*%s\s*;" % re.escape(name), text)
    if not width:
        return [name]
    high, low = int(width.group(1)), int(width.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def port_bits(text):
    header = re.match(r"\s*\((.*?)\);", text, re.S)
    names = []
    for name in header.group(1).split(","):
        names += bits(text, name.strip())
    return names


def connections(text):
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                nets = [part.strip() for part in net[1:-1].split(",")]
                for index, part in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = part
            elif net:
                pins[pin] = net
        yield cell, name.lstrip("\\"), pins


def read_ports(saif, scope, ports):
    wanted = scope.split("/")
    path = []
    header = []
    found = {}
    with open(saif) as source:
        for line in source:
            text = line.strip()
            if not path and not text.startswith("(INSTANCE"):
                if text.startswith(("(SAIFVERSION", "(DIRECTION", "(DIVIDER", "(TIMESCALE", "(DURATION")):
                    header.append(text)
                continue
            match = re.match(r"\(INSTANCE (\S+)", text)
            if match:
                path.append(match.group(1))
            elif text == "(NET":
                path.append("(NET")
            elif text == ")":
                if path:
                    path.pop()
            elif path == wanted + ["(NET"]:
                name, counts = text[1:].split(" ", 1)
                if name in ports:
                    found[ports[name]] = counts
    return header, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("scope", help="the partition's instance path in the SAIF file, such as bench/dut")
    parser.add_argument("partition", help="the partition's netlist")
    parser.add_argument("chip", help="the chip's netlist")
    parser.add_argument("--module", default="fsi_core")
    parser.add_argument("--chip-module", default="radome_fsi")
    parser.add_argument("--top", default="chip", help="the scope name written for the chip")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports = port_bits(module_text(args.partition, args.module))
    header, activity = read_ports(args.saif, args.scope, {saif_name(port): port for port in ports})
    missing = [port for port in ports if port not in activity]
    if missing:
        sys.exit(f"port_saif: {len(missing)} ports have no activity under {args.scope}, first {missing[0]}")

    chip = module_text(args.chip, args.chip_module)
    instances = list(connections(chip))
    partitions = [entry for entry in instances if entry[0] == args.module]
    if len(partitions) != 1:
        sys.exit(f"port_saif: {len(partitions)} instances of {args.module} in {args.chip}")
    net_activity = {net: activity[pin] for pin, net in partitions[0][2].items()}
    # a pad's signal pins carry one signal
    for cell, name, pins in instances:
        if cell.startswith("sg13g2_IOPad"):
            known = [net_activity[net] for net in pins.values() if net in net_activity]
            for net in pins.values():
                if known:
                    net_activity.setdefault(net, known[0])

    chip_ports = port_bits(chip)
    blocks = {}
    for cell, name, pins in instances:
        entries = [(pin, net_activity[net]) for pin, net in pins.items() if net in net_activity]
        if entries:
            blocks[name] = entries
    unreached = [port for port in chip_ports if port not in net_activity and port not in ("VDD", "VSS")]

    with open(args.output, "w") as output:
        output.write("(SAIFILE\n")
        for line in header:
            output.write(line + "\n")
        output.write(f" (INSTANCE {args.top}\n  (NET\n")
        for port in chip_ports:
            if port in net_activity:
                output.write(f"   ({saif_name(port)} {net_activity[port]}\n")
        output.write("  )\n")
        for name, entries in blocks.items():
            output.write(f"  (INSTANCE {saif_name(name)}\n   (NET\n")
            for pin, counts in entries:
                output.write(f"    ({saif_name(pin)} {counts}\n")
            output.write("   )\n  )\n")
        output.write(" )\n)\n")
    print(f"port_saif: {len(ports)} ports of {args.module} from {args.scope}, "
          f"{len(blocks)} instances of {args.chip_module}, chip ports without activity: {' '.join(unreached) or 'none'}")


if __name__ == "__main__":
    main()
