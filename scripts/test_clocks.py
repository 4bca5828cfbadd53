#!/usr/bin/env python3
"""Trace the clock and reset of every flop and macro of a flat netlist in test mode, and fail on an unexpected driver."""

import argparse
import collections
import re
import sys

from scan_chains import Netlist, output_pins, read_netlist

CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
MACRO_CLOCK_PINS = ("A_CLK", "A_BIST_CLK", "B_CLK", "B_BIST_CLK")
RESET_PINS = ("RESET_B", "SET_B")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
OUTPUT_FUNCTION = re.compile(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*\"?output\"?\s*;\s*function\s*:\s*\"([^\"]+)\"")


class Fault(Exception):
    pass


def output_functions(liberty_files):
    """Boolean function of each single-output combinational cell, as a Python expression and its inputs."""
    functions = {}
    for path in liberty_files:
        with open(path) as handle:
            text = handle.read()
        cells = list(LIBERTY_CELL.finditer(text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            found = OUTPUT_FUNCTION.findall(text[cell.end():end])
            if len(found) != 1 or "^" in found[0][1]:
                continue
            pin, function = found[0]
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
            expression = function.replace("!", " not ").replace("+", " or ").replace("*", " and ")
            functions[cell.group(1)] = (pin, inputs, compile(expression.strip(), cell.group(1), "eval"))
    return functions


class Tracer:
    def __init__(self, netlist, functions, clock, reset, test_mode, scan_en):
        self.netlist = netlist
        self.functions = functions
        self.clock = clock
        self.reset = reset
        self.test_mode = test_mode
        self.scan_en = scan_en
        self.constants = {}

    def evaluate(self, name, constants):
        """Output of a gate over every value of its unknown inputs."""
        _pin, inputs, code = self.functions[self.netlist.cell(name)]
        unknown = [pin for pin in inputs if constants[pin] is None]
        rows = []
        for row in range(1 << len(unknown)):
            values = dict(constants)
            for bit, pin in enumerate(unknown):
                values[pin] = bool(row >> bit & 1)
            rows.append(({pin: values[pin] for pin in unknown}, bool(eval(code, {}, values))))
        return unknown, rows

    def constant(self, net, depth=0):
        """Value of a net in test mode, or None when it is not constant."""
        if net not in self.constants:
            self.constants[net] = self.find_constant(net, depth)
        return self.constants[net]

    def find_constant(self, net, depth):
        if net == self.test_mode or net == "1'b1":
            return True
        if net == "1'b0":
            return False
        driver = self.netlist.driver.get(net)
        if driver is None or depth > 200:
            return None
        cell = self.netlist.cell(driver[0])
        if cell.startswith("sg13g2_tiehi"):
            return True
        if cell.startswith("sg13g2_tielo"):
            return False
        if cell not in self.functions:
            return None
        _pin, inputs, _code = self.functions[cell]
        constants = {pin: self.constant(self.netlist.pin(driver[0], pin), depth + 1) for pin in inputs}
        _unknown, rows = self.evaluate(driver[0], constants)
        outputs = {value for _row, value in rows}
        return outputs.pop() if len(outputs) == 1 else None

    def reduce(self, name):
        """The one input that a gate passes in test mode, and whether it inverts it."""
        _pin, inputs, _code = self.functions[self.netlist.cell(name)]
        constants = {pin: self.constant(self.netlist.pin(name, pin)) for pin in inputs}
        unknown, rows = self.evaluate(name, constants)
        for pin in unknown:
            if all(value == row[pin] for row, value in rows):
                return pin, False
            if all(value != row[pin] for row, value in rows):
                return pin, True
        raise Fault(f"{name} ({self.netlist.cell(name)}) passes no single input in test mode")

    def trace(self, net, root):
        """Inversion and the muxes and clock gates passed, back from a pin's net to the root port."""
        passed = []
        inverted = False
        for _ in range(1000):
            driver = self.netlist.driver.get(net)
            if driver is None:
                if net != root:
                    raise Fault(f"reaches {net}, not {root}")
                return inverted, passed
            name = driver[0]
            cell = self.netlist.cell(name)
            if MUX.match(cell):
                select = self.constant(self.netlist.pin(name, "S"))
                if select is None:
                    raise Fault(f"{name}: select not constant in test mode")
                passed.append(name)
                net = self.netlist.pin(name, "A1" if select else "A0")
            elif CLOCK_GATE.match(cell) and root == self.clock:
                scan, scan_inverted = self.netlist.source(self.netlist.pin(name, "SCE"))
                if scan != self.scan_en or scan_inverted:
                    raise Fault(f"clock gate {name}: SCE from {scan}, not {self.scan_en}")
                passed.append(name)
                net = self.netlist.pin(name, "CLK")
            elif cell.startswith("sg13g2_tiehi") and root == self.reset:
                return None, ["tie high"]
            elif cell in self.functions:
                pin, flips = self.reduce(name)
                if self.functions[cell][1] != ["A"]:
                    passed.append(name)
                inverted ^= flips
                net = self.netlist.pin(name, pin)
            else:
                raise Fault(f"driven by {name} ({cell})")
        raise Fault("trace does not end")


def describe(netlist, passed):
    muxes = [name for name in passed if MUX.match(netlist.cell(name))]
    gates = [name for name in passed if CLOCK_GATE.match(netlist.cell(name))]
    logic = [name for name in passed if name not in muxes and name not in gates]
    text = ", ".join(muxes + [f"{netlist.cell(name)} {name}" for name in logic]) or "-"
    return text, "gated" if gates else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--spare-prefix", default="spare_", help="spare cells, whose clock and reset pins are tied")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    netlist = Netlist(instances, aliases, output_pins(args.liberty))
    tracer = Tracer(netlist, output_functions(args.liberty), args.clock, args.reset, args.test_mode, args.scan_en)

    clocks = collections.Counter()
    resets = collections.Counter()
    faults = []
    flops = macros = spares = 0
    for name, (cell, pins) in sorted(instances.items()):
        if name.startswith(args.spare_prefix):
            spares += 1
            continue
        if cell.startswith("sg13g2_") and "CLK" in pins and ("D" in pins or "SCD" in pins):
            kind = "flop"
            flops += 1
            clock_pins = ["CLK"]
        elif any(pin in pins for pin in MACRO_CLOCK_PINS):
            kind = "macro"
            macros += 1
            clock_pins = [pin for pin in MACRO_CLOCK_PINS if pin in pins]
        else:
            continue
        for pin in clock_pins:
            try:
                inverted, passed = tracer.trace(pins[pin], args.clock)
                muxes, gated = describe(netlist, passed)
                edge = "fall" if inverted else "rise"
                clocks[(kind, pin, edge, muxes, gated)] += 1
            except Fault as fault:
                faults.append(f"{name} {pin}: {fault}")
        for pin in RESET_PINS:
            if pin not in pins:
                continue
            try:
                inverted, passed = tracer.trace(pins[pin], args.reset)
                if passed == ["tie high"]:
                    resets[(pin, "tie high", "-")] += 1
                elif inverted:
                    faults.append(f"{name} {pin}: inverted {args.reset}")
                else:
                    resets[(pin, args.reset, describe(netlist, passed)[0])] += 1
            except Fault as fault:
                faults.append(f"{name} {pin}: {fault}")

    lines = [f"netlist {args.netlist}", f"flops {flops}, macros {macros}, spare cells left out {spares}, test_mode 1", "",
             f"{'clock of':<6} {'pin':<10} {'edge':<5} {'gated':<6} {'count':>6}  test-mode mux"]
    for (kind, pin, edge, muxes, gated), count in sorted(clocks.items()):
        lines.append(f"{kind:<8} {pin:<10} {edge:<5} {gated:<6} {count:>6}  {muxes}")
    lines += ["", f"{'reset pin':<10} {'source':<9} {'count':>6}  test-mode mux"]
    for (pin, source, muxes), count in sorted(resets.items()):
        lines.append(f"{pin:<10} {source:<9} {count:>6}  {muxes}")
    lines.append("")
    for fault in faults[:20]:
        lines.append(f"FAIL {fault}")
    if len(faults) > 20:
        lines.append(f"FAIL and {len(faults) - 20} more")
    traced = sum(clocks.values())
    if flops == 0 or macros == 0:
        faults.append("no flops or no macros found")
        lines.append("FAIL no flops or no macros found")
    lines.append(f"test_clocks: {traced} clock pins and {sum(resets.values())} reset pins traced, "
                 f"{len(faults)} unexpected drivers: {'FAIL' if faults else 'PASS'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
