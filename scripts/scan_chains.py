#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist through the scan data pins."""

import argparse
import math
import re
import sys

SCAN_DATA_PIN = "SCD"
SCAN_OUTPUT_PIN = "Q"
CLOCK_PIN = "CLK"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
LIBERTY_PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*[^}]*?direction\s*:\s*\"?(\w+)", re.M | re.S)


def output_pins(liberty_files):
    outputs = {}
    for path in liberty_files:
        with open(path) as handle:
            text = handle.read()
        cells = list(LIBERTY_CELL.finditer(text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            outputs[cell.group(1)] = {pin for pin, direction in LIBERTY_PIN.findall(body) if direction == "output"}
    return outputs


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//.*", "", text)
    body = text[text.index(");") + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                connections[pin] = [clean(bit) for bit in re.findall(r"\\\S+\s|[^{},\s]+", net)]
            elif net:
                connections[pin] = clean(net)
        instances[clean(name)] = (cell, connections)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body, re.M):
        aliases[clean(left)] = clean(right)
    return instances, aliases


class Netlist:
    def __init__(self, instances, aliases, outputs):
        self.instances = instances
        self.outputs = outputs
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets if isinstance(nets, list) else [nets]:
                    if pin in outputs.get(cell, ()):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        # port nets joined to internal nets by assign statements
        for left, right in aliases.items():
            self.loads.setdefault(right, []).append((None, left))
            if right in self.driver:
                self.driver.setdefault(left, self.driver[right])

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def is_scan_cell(self, name):
        return SCAN_DATA_PIN in self.instances[name][1]

    def reads_macro(self, name, cell_prefix):
        """Whether a scan cell captures straight from a macro output, whose value no chain sets."""
        driver = self.driver.get(self.pin(name, "D"))
        return driver is not None and not self.cell(driver[0]).startswith(cell_prefix)

    def forward(self, net):
        """Scan cells whose scan data pin the net reaches through buffers and inverters, with the inversion."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name is None:
                    pending.append((pin, inverted))
                    continue
                cell = self.cell(name)
                if pin == SCAN_DATA_PIN and self.is_scan_cell(name):
                    found.append((name, inverted))
                elif re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A":
                    pending.append((self.pin(name, "X"), inverted))
                elif cell.startswith("sg13g2_inv_") and pin == "A":
                    pending.append((self.pin(name, "Y"), not inverted))
        return found

    def reaches(self, net, port):
        """Whether a net drives a port through buffers and inverters, and with which inversion."""
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net == port:
                return True, inverted
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name is None:
                    pending.append((pin, inverted))
                    continue
                cell = self.cell(name)
                if re.match(r"sg13g2_(buf|dlygate)", cell) and pin == "A":
                    pending.append((self.pin(name, "X"), inverted))
                elif cell.startswith("sg13g2_inv_") and pin == "A":
                    pending.append((self.pin(name, "Y"), not inverted))
        return False, False

    def source(self, net):
        """The net that drives a net through buffers and inverters, with the inversion."""
        inverted = False
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None:
                return net, inverted
            cell = self.cell(driver[0])
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                net = self.pin(driver[0], "A")
            elif cell.startswith("sg13g2_inv_"):
                net = self.pin(driver[0], "A")
                inverted = not inverted
            else:
                return net, inverted
        raise ValueError(f"net {net}: a loop of buffers")

    def clock_edge(self, name, clock_port, test_port):
        """The test-mode clock edge of a scan cell, back through buffers, inverters, gates and muxes."""
        net = self.pin(name, CLOCK_PIN)
        inverted = False
        for _ in range(1000):
            if net == clock_port:
                return "fall" if inverted else "rise"
            if net not in self.driver:
                raise ValueError(f"{name}: clock net {net} reaches no driver and not {clock_port}")
            driver, _pin = self.driver[net]
            cell = self.cell(driver)
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                net = self.pin(driver, "A")
            elif cell.startswith("sg13g2_inv_"):
                net = self.pin(driver, "A")
                inverted = not inverted
            elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                net = self.pin(driver, "CLK")
            elif cell.startswith("sg13g2_mux2") and self.source(self.pin(driver, "S"))[0] == test_port:
                net = self.pin(driver, "A0" if self.source(self.pin(driver, "S"))[1] else "A1")
            else:
                raise ValueError(f"{name}: clock comes from {driver} ({cell}), which test mode does not pass")
        raise ValueError(f"{name}: clock trace does not end")


def shift_latency(edges):
    """Core cycles from driving the scan input to seeing the bit at the scan output.

    The bench drives the input just after a rising edge and samples the output
    at the same point, so a falling-edge flop takes its bit half a cycle later.
    """
    time = 0.1
    for edge in edges:
        if edge == "rise":
            time = math.floor(time) + 1
        else:
            time = math.floor(time - 0.5) + 1.5
    return math.ceil(time - 0.1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-in", default="adc_data[{}]")
    parser.add_argument("--scan-out", default="east_data[{}]")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--cell-prefix", default="sg13g2_")
    parser.add_argument("--spare-prefix", default="spare_", help="instances of the spare cells, on no chain")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    netlist = Netlist(*read_netlist(args.netlist), output_pins(args.liberty))
    scan_cells = [name for name in netlist.instances
                  if netlist.is_scan_cell(name) and not name.startswith(args.spare_prefix)]
    spares = [name for name in netlist.instances
              if netlist.is_scan_cell(name) and name.startswith(args.spare_prefix)]
    errors = []
    rows = []
    plusargs = []
    stitched = set()
    for chain in range(args.chains):
        scan_in = args.scan_in.format(chain)
        scan_out = args.scan_out.format(chain)
        net = scan_in
        order = []
        inverted = False
        while True:
            following = netlist.forward(net)
            if not following:
                break
            if len(following) > 1:
                errors.append(f"chain {chain}: {net} feeds {len(following)} scan data pins")
                break
            name, flip = following[0]
            if name in stitched:
                errors.append(f"chain {chain}: {name} is already in a chain")
                break
            stitched.add(name)
            order.append(name)
            inverted ^= flip
            net = netlist.pin(name, SCAN_OUTPUT_PIN)
        if not order:
            errors.append(f"chain {chain}: {scan_in} reaches no scan cell")
            continue
        reached, flip = netlist.reaches(net, scan_out)
        if not reached:
            errors.append(f"chain {chain}: last cell {order[-1]} does not drive {scan_out}")
        inverted ^= flip
        try:
            edges = [netlist.clock_edge(name, args.clock, args.test_mode) for name in order]
        except ValueError as error:
            errors.append(f"chain {chain}: {error}")
            continue
        falling = edges.count("fall")
        latency = shift_latency(edges)
        # the unload shows the tail first; a falling-edge head is overwritten before it shows
        masked = 0
        for index in range(latency):
            if netlist.reads_macro(order[len(order) - 1 - index], args.cell_prefix):
                masked |= 1 << index
        rows.append((chain, scan_in, scan_out, len(order), falling, latency, int(inverted), bin(masked).count("1"), order[0], order[-1]))
        plusargs += [f"+length{chain}={len(order)}", f"+latency{chain}={latency}", f"+invert{chain}={int(inverted)}",
                     f"+masked{chain}={masked:x}"]

    for name in sorted(stitched.intersection(spares)):
        errors.append(f"spare {name} is in a chain")
    if len(stitched.difference(spares)) != len(scan_cells):
        errors.append(f"{len(scan_cells) - len(stitched.difference(spares))} scan cells are in no chain")

    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}\n")
        report.write(f"scan cells {len(scan_cells)}, in chains {len(stitched)}, spare scan cells {len(spares)}\n\n")
        report.write(f"{'chain':>5} {'in':<12} {'out':<14} {'length':>6} {'falling':>7} {'shift':>5} {'inv':>3} {'macro':>5}  head / tail\n")
        for chain, scan_in, scan_out, length, falling, latency, inverted, masked, head, tail in rows:
            report.write(f"{chain:>5} {scan_in:<12} {scan_out:<14} {length:>6} {falling:>7} {latency:>5} {inverted:>3} {masked:>5}  {head} / {tail}\n")
        for error in errors:
            report.write(f"error: {error}\n")
    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    for error in errors:
        print(f"scan_chains: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
