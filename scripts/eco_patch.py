#!/usr/bin/env python3
"""Finds the logic that a resynthesized netlist adds to a routed one and writes it as a patch.

Both netlists are flat. A net is named by its function: registers, macros, clock
gates and ports are leaves, named by instance and pin, and each gate is its cell
type without the drive strength over the names of its inputs. Buffers, delay
cells and inverter pairs are looked through, so repair and the clock tree do not
change a name. Every register, macro or port input whose net has another name in
the new netlist is a changed sink; the gates that the new netlist needs and the
routed one lacks are copied, and the rest of the cone is reused.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

sys.setrecursionlimit(200000)

BUFFERS = re.compile(r"^sg13g2_(buf|dlygate|clkbuf|dlygate4sd\d)_?")
INVERTERS = re.compile(r"^sg13g2_(inv|clkinv)_")
FLOPS = re.compile(r"^sg13g2_s?df")
SYMMETRIC = re.compile(r"^sg13g2_(and|or|nand|nor|xor|xnor)\d")
TIES = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)")


def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        group = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
                if match and cell:
                    group = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and group and group not in directions[cell]:
                    directions[cell][group] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and group:
                    functions[cell][group] = match.group(1)
    return directions, functions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bhd][0-9a-fA-FxXzZ]+)|(\[\d+:\d+\])|([(),;.{}:])")
    position = 0
    for match in pattern.finditer(text):
        escaped, word, number, bus, symbol = match.groups()
        if escaped is not None:
            yield escaped
        else:
            yield word or number or bus or symbol


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.directions = directions
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            items = list(tokens(handle.read()))
        index = 0
        widths = {}
        while index < len(items):
            word = items[index]
            if word in ("input", "output", "inout"):
                index += 1
                width = None
                if items[index].startswith("["):
                    high, low = map(int, items[index][1:-1].split(":"))
                    width = (high, low)
                    index += 1
                while items[index] != ";":
                    if items[index] != ",":
                        name = items[index]
                        if width:
                            for bit in range(min(width), max(width) + 1):
                                self.ports[f"{name}[{bit}]"] = word
                        else:
                            self.ports[name] = word
                    index += 1
                index += 1
            elif word == "wire":
                while items[index] != ";":
                    index += 1
                index += 1
            elif word in ("module", "endmodule"):
                while word == "module" and items[index] != ";":
                    index += 1
                index += 1
            elif index + 2 < len(items) and items[index + 2] == "(":
                master, name = word, items[index + 1]
                index += 3
                pins = {}
                while items[index] != ")" or items[index + 1] != ";":
                    if items[index] == ".":
                        pin = items[index + 1]
                        index += 3
                        nets = []
                        if items[index] == "{":
                            index += 1
                            while items[index] != "}":
                                if items[index] != ",":
                                    nets.append(items[index])
                                index += 1
                            index += 1
                        elif items[index] != ")":
                            nets.append(items[index])
                            index += 1
                        index += 1
                        if len(nets) == 1 and "[" not in pin and not self.is_bus(master, pin):
                            pins[pin] = nets[0]
                        else:
                            for position, net in enumerate(nets):
                                pins[f"{pin}[{len(nets) - 1 - position}]"] = net
                    else:
                        index += 1
                index += 2
                self.cells[name] = (master, pins)
            else:
                index += 1
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append(("port", port))

    def is_bus(self, master, pin):
        return self.directions.get(master, {}).get(pin) is None and any(
            key == pin for key in self.directions.get(master, {}))

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise SystemExit(f"eco_patch: no Liberty view for {master}")
        if pin in pins:
            return pins[pin]
        bus = pin.split("[")[0]
        if bus in pins:
            return pins[bus]
        raise SystemExit(f"eco_patch: {master} has no pin {pin}")

    def input_pins(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) != "output"}


class Signatures:
    """Values of every net over random patterns; leaves draw theirs from their names."""

    def __init__(self, netlist, functions, held, words):
        self.netlist = netlist
        self.functions = functions
        self.held = held
        self.words = words
        self.values = {}

    def leaf(self, key):
        if key[0] == "port" and key[1] in self.held:
            fill = 0 if self.held[key[1]] == "0" else ~0
            return np.full(self.words, fill, dtype=np.uint64)
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
        return np.random.default_rng(seed).integers(0, 2**64, self.words, dtype=np.uint64)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        driver = netlist.drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: {net} has no driver")
        if driver[0] == "port":
            result = self.leaf(("port", net))
        else:
            cell, pin = driver
            master, pins = netlist.cells[cell]
            function = self.functions.get(master, {}).get(pin)
            if is_sequential(master):
                result = self.leaf(("leaf", register_name(cell), pin))
            else:
                inputs = {name: self.value(input_net) for name, input_net in netlist.input_pins(cell).items()}
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([01])\b", lambda match: "ONE" if match.group(1) == "1" else "ZERO", expression)
                inputs["ONE"] = np.full(self.words, ~np.uint64(0), dtype=np.uint64)
                inputs["ZERO"] = np.zeros(self.words, dtype=np.uint64)
                result = eval(expression, {}, inputs)
        self.values[net] = result
        return result

    def equal(self, net, other, other_net):
        return bool(np.array_equal(self.value(net), other.value(other_net)))


SEQUENTIAL = set()


def is_sequential(master):
    return master in SEQUENTIAL


def find_sequential(directions, functions):
    """Registers, latches, clock gates and macros: a cell with an output that no function gives."""
    for cell, pins in directions.items():
        for pin, direction in pins.items():
            function = functions.get(cell, {}).get(pin)
            if direction == "output" and (function is None or "I" in function):
                SEQUENTIAL.add(cell)


def database_name(name):
    """Escaped names keep their brackets escaped in the database."""
    return name.replace("[", "\\[").replace("]", "\\]")


def rich(value):
    ones = int(sum(bin(int(word)).count("1") for word in value))
    total = 64 * len(value)
    return total // 32 <= ones <= total - total // 32


def register_name(name):
    return name.split("$")[0]


class Namer:
    """Gives each function an integer, shared between the two netlists."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))


def function_names(netlist, namer):
    names = {}

    def name_of(net):
        if net in names:
            return names[net]
        names[net] = None
        driver = netlist.drivers.get(net)
        if driver is None:
            result = namer.number(("undriven", net))
        elif driver[0] == "port":
            result = namer.number(("port", net))
        else:
            cell, pin = driver
            master, _ = netlist.cells[cell]
            inputs = netlist.input_pins(cell)
            if master.rsplit("_", 1)[0] in TIES:
                result = namer.number(("const", TIES[master.rsplit("_", 1)[0]][1]))
            elif is_sequential(master):
                result = namer.number(("leaf", register_name(cell), pin))
            elif BUFFERS.match(master) and len(inputs) == 1:
                result = name_of(next(iter(inputs.values())))
            elif INVERTERS.match(master) and len(inputs) == 1:
                inner = name_of(next(iter(inputs.values())))
                result = inverted.get(inner)
                if result is None:
                    result = namer.number(("inv", inner))
                    inverted[result] = inner
            else:
                kind = master.rsplit("_", 1)[0]
                children = [(pin_name, name_of(input_net)) for pin_name, input_net in sorted(inputs.items())]
                if SYMMETRIC.match(master):
                    children = sorted(child for _, child in children)
                result = namer.number(("gate", kind, pin, tuple(children)))
        names[net] = result
        return result

    inverted = namer.inverted
    for net in list(netlist.drivers):
        name_of(net)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--data-pins", nargs="*", default=["D"], help="register pins whose cones are copied")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at a value, as NAME=0")
    parser.add_argument("--words", type=int, default=64, help="random patterns in 64-bit words")
    parser.add_argument("--reuse-by-value", action="store_true",
                        help="also reuse routed nets of equal value on every pattern, where neither value is rare")
    parser.add_argument("-o", "--output", required=True, help="patch as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, functions = read_liberty(args.lib)
    find_sequential(directions, functions)
    routed = Netlist(args.routed, directions)
    new = Netlist(args.new, directions)
    held = dict(item.split("=") for item in args.hold)
    routed_values = Signatures(routed, functions, held, args.words)
    new_values = Signatures(new, functions, held, args.words)
    namer = Namer()
    namer.inverted = {}
    routed_names = function_names(routed, namer)
    new_names = function_names(new, namer)

    by_function = defaultdict(list)
    for net, number in routed_names.items():
        by_function[number].append(net)

    routed_registers = {register_name(name): name for name, (master, _) in routed.cells.items() if is_sequential(master)}

    # sinks: inputs of registers, macros and clock gates, and output ports
    changed = []
    added_registers = []
    redrawn = 0
    for name, (master, pins) in sorted(new.cells.items()):
        if not is_sequential(master):
            continue
        routed_name = routed_registers.get(register_name(name))
        if routed_name is None:
            added_registers.append(name)
            continue
        routed_pins = routed.cells[routed_name][1]
        for pin, net in sorted(new.input_pins(name).items()):
            old_net = routed_pins.get(pin)
            if old_net is None:
                changed.append((routed_name, pin, net))
            elif routed_names.get(old_net) != new_names[net]:
                redrawn += 1
                if not routed_values.equal(old_net, new_values, net):
                    changed.append((routed_name, pin, net))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and routed_names.get(port) != new_names.get(port):
            redrawn += 1
            if not routed_values.equal(port, new_values, port):
                changed.append(("port", port, port))

    # copy what the routed netlist lacks, reusing every net of equal function
    patch_cells = []
    patch_nets = {}
    chosen = {}

    def locality(candidate, near):
        best = 0
        for load, _ in routed.loads.get(candidate, []):
            common = len(os_commonprefix(load, near))
            best = max(best, common)
        return best

    # nets of the routed netlist by value, for the reuse of nets that synthesis drew anew
    by_value = defaultdict(list)
    if args.reuse_by_value:
        for net in routed.drivers:
            value = routed_values.value(net)
            if rich(value):
                by_value[value.tobytes()].append(net)

    def resolve(net, near):
        number = new_names[net]
        candidates = by_function.get(number)
        if not candidates and args.reuse_by_value:
            value = new_values.value(net)
            if rich(value):
                candidates = by_value.get(value.tobytes())
        if candidates:
            key = (number, near)
            if key not in chosen:
                roomy = [c for c in candidates if len(routed.loads.get(c, [])) < args.max_fanout] or candidates
                chosen[key] = max(roomy, key=lambda candidate: (locality(candidate, near), -len(routed.loads.get(candidate, []))))
            return ("routed", chosen[key])
        if net in patch_nets:
            return ("new", patch_nets[net])
        cell, pin = new.drivers[net]
        master, _ = new.cells[cell]
        if is_sequential(master):
            raise SystemExit(f"eco_patch: {cell} drives {net}, but the routed netlist has no such register")
        name = f"eco_net_{len(patch_nets)}"
        patch_nets[net] = name
        connections = [(pin, ("new", name))]
        instance = f"eco_cell_{len(patch_cells)}"
        patch_cells.append([instance, master, connections])
        for input_pin, input_net in sorted(new.input_pins(cell).items()):
            connections.append((input_pin, resolve(input_net, near)))
        return ("new", name)

    # outputs of the added registers first, since the changed cones read them
    for name in added_registers:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                patch_nets[net] = database_name(register_name(name)) + ("" if pin == "Q" else f"_{pin}")

    # Clock and reset pins of added registers take the nearest net of the same
    # function with room, which the layout picks once the register is placed.
    def nearest_candidates(net):
        candidates = []
        for candidate in by_function.get(new_names[net], []):
            loads = routed.loads.get(candidate, [])
            if len(loads) >= args.max_fanout or any(load == "port" for load, _ in loads):
                continue
            if all(FLOPS.match(routed.cells[load][0]) for load, _ in loads):
                candidates.append(candidate)
        if not candidates:
            raise SystemExit(f"eco_patch: no net of the function of {net} has room for another register")
        return candidates

    reconnections = []
    for instance, pin, net in changed:
        reconnections.append((instance, pin, resolve(net, register_name(instance))))
    registers = []
    for name in added_registers:
        master, _ = new.cells[name]
        connections = []
        for pin, net in sorted(new.input_pins(name).items()):
            if pin in args.data_pins:
                connections.append((pin, resolve(net, register_name(name))))
            else:
                connections.append((pin, ("nearest", nearest_candidates(net))))
        for pin, net in sorted(new.cells[name][1].items()):
            if new.direction(master, pin) == "output":
                connections.append((pin, ("new", patch_nets[net])))
        registers.append([database_name(name), master, connections])

    def tcl(item):
        return "{" + str(item) + "}"

    with open(args.output, "w") as out:
        out.write("# generated by scripts/eco_patch.py\n")
        out.write("set eco_nets {\n")
        for name in sorted(set(patch_nets.values())):
            out.write(f"    {tcl(name)}\n")
        out.write("}\n")
        for label, items in (("eco_cells", patch_cells), ("eco_registers", registers)):
            out.write(f"set {label} {{\n")
            for instance, master, connections in items:
                pins = " ".join(f"{{{pin} {kind} {tcl(net) if kind != 'nearest' else '{' + ' '.join(tcl(n) for n in net) + '}'}}}"
                                for pin, (kind, net) in connections)
                out.write(f"    {{{tcl(instance)} {master} {{{pins}}}}}\n")
            out.write("}\n")
        out.write("set eco_reconnect {\n")
        for instance, pin, (kind, net) in reconnections:
            out.write(f"    {{{tcl(instance)} {pin} {kind} {tcl(net)}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"routed netlist {args.routed}: {len(routed.cells)} cells\n")
        report.write(f"new netlist {args.new}: {len(new.cells)} cells\n")
        report.write(f"sinks whose cones synthesis drew anew {redrawn}, of which changed in function {len(changed)}\n")
        report.write(f"patterns {64 * args.words}, with {' '.join(args.hold) or 'no input'} held\n")
        for instance, pin, net in changed:
            report.write(f"  {instance} {pin}\n")
        report.write(f"added registers {len(added_registers)}\n")
        for name in added_registers:
            report.write(f"  {name}\n")
        report.write(f"cells copied {len(patch_cells)}\n")
        counts = defaultdict(int)
        for _, master, _ in patch_cells:
            counts[master] += 1
        for master, count in sorted(counts.items()):
            report.write(f"  {count:4d} {master}\n")
    print(open(args.report).read())


def os_commonprefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
