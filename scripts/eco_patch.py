#!/usr/bin/env python3
"""Derive a functional ECO from two synthesized netlists, for a routed database.

The frozen and the patched netlist come from the same synthesis script, but
synthesis restructures logic far from the change, so nets are matched by value:
both netlists are simulated on the same random words at their registers, macros
and ports, and a patched net whose words equal a frozen net's is taken from the
routed database at that net's driver, whose name resizing and buffering keep.
A net that is almost always 0 or 1 on these words is never matched.
What has no match is new logic. A register whose next state differs, or that
--changed names (a change too rare for random words), is rewired to its new cone;
a named register's cone is copied whole, down to registers, macros and ports.
The result is a Tcl file of data for the layout session.
"""

import argparse
import gzip
import random
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);", re.M)
PART = 1 << 15
WIDTH = 3 * PART
MASK = (1 << WIDTH) - 1
RARE = 64


def is_kit(master):
    return master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))


def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def function_of(master):
    """A cell's logic function, without its drive strength and flavour."""
    return re.sub(r"x\w+?_ASAP7_75t_\w+$", "", master)


def read_functions(paths):
    """Output functions of the kit's cells, as Python expressions on words."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell, pin = None, None
        with opener(path, "rt") as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = base_name(found.group(1))
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if found and cell and pin:
                    text = found.group(1)
                    text = re.sub(r"!\s*", "~", text)
                    text = text.replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.ports = {}
        for direction, _, msb, lsb, name in PORT.findall(text):
            if msb:
                for bit in range(int(lsb), int(msb) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net
            self.cells[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if is_kit(master):
                for pin, net in pins.items():
                    if pin in OUTPUTS:
                        self.driver[net] = (name, pin)
        for name, (master, pins) in self.cells.items():
            if not is_kit(master):
                for pin, net in pins.items():
                    if net not in self.driver and self.ports.get(net) != "input" and not constant(net):
                        self.driver[net] = (name, pin)

    def is_gate(self, name):
        master = self.cells[name][0]
        return is_kit(master) and not REGISTER.match(master)


def constant(net):
    found = re.fullmatch(r"\d+'b([01])", net)
    return found.group(1) if found else None


def telling(word):
    """A word with few ones or few zeros cannot tell two nets apart."""
    ones = bin(word).count("1")
    return RARE <= ones <= WIDTH - RARE


class Simulation:
    """Words of one netlist, from the same start words at every boundary."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.words = {}

    @staticmethod
    def start(key):
        # One part of even words, one with ones at 15/16 and one at 1/16, so
        # that wide ANDs and ORs (a counter's carry, a full decode) still move.
        draw = random.Random(repr(key)).getrandbits
        even = draw(PART)
        dense = draw(PART) | draw(PART) | draw(PART) | draw(PART)
        sparse = draw(PART) & draw(PART) & draw(PART) & draw(PART)
        return even | dense << PART | sparse << 2 * PART

    def word(self, net):
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            value = constant(current)
            if value is not None:
                self.words[current] = MASK if value == "1" else 0
                stack.pop()
                continue
            if current not in self.netlist.driver:
                self.words[current] = self.start(("port", current))
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            if not self.netlist.is_gate(name):
                self.words[current] = self.start(("out", name, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in OUTPUTS}
            waiting = [n for n in inputs.values() if n not in self.words]
            if waiting:
                stack.extend(waiting)
                continue
            expression = self.functions[base_name(master)][pin]
            values = {p: self.words[n] for p, n in inputs.items()}
            self.words[current] = eval(expression, {}, values) & MASK
            stack.pop()
        return self.words[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="the frozen RTL's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the routed database's netlist")
    parser.add_argument("--liberty", action="append", required=True, help="the kit's cell libraries")
    parser.add_argument("--changed", action="append", default=[], help="registers whose next state changes")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    frozen = Netlist(args.frozen)
    patched = Netlist(args.patched)
    layout = Netlist(args.layout)
    frozen_words = Simulation(frozen, functions)
    patched_words = Simulation(patched, functions)
    layout_words = Simulation(layout, functions)
    layout_nets = {driver: net for net, driver in layout.driver.items()}

    # FROZEN NETS BY VALUE
    # A net is offered only where the layout still has its driver, with the same function and the same word: the
    # layout's repairs rebuilt some cones under the old names, and left a few of those gates with inverted inputs.
    def layout_reference(net):
        if net in frozen.ports:
            return ("port", net)
        name, pin = frozen.driver[net]
        if name not in layout.cells or function_of(layout.cells[name][0]) != function_of(frozen.cells[name][0]):
            return None
        layout_net = layout_nets.get((name, pin))
        if layout_net is None or layout_words.word(layout_net) != frozen_words.word(net):
            return None
        return ("pin", name, pin)

    by_value = {}
    for net in list(frozen.driver) + [port for port, direction in frozen.ports.items() if direction == "input"]:
        found = layout_reference(net)
        if found and telling(frozen_words.word(net)):
            by_value.setdefault(frozen_words.word(net), found)

    # NEW AND CHANGED REGISTERS
    registers = [name for name, (master, _) in patched.cells.items() if REGISTER.match(master)]
    new_registers = [name for name in registers if name not in frozen.cells]
    removed = [name for name, (master, _) in frozen.cells.items()
               if REGISTER.match(master) and name not in patched.cells]
    if removed:
        sys.exit(f"registers removed by the patch, which this ECO does not take: {removed}")
    forced = [re.compile(pattern) for pattern in args.changed]
    changed = []
    for name in registers:
        if name in new_registers:
            continue
        for pin, net in sorted(patched.cells[name][1].items()):
            if pin in OUTPUTS or pin == "CLK":
                continue
            frozen_net = frozen.cells[name][1].get(pin)
            differs = frozen_net is None or frozen_words.word(frozen_net) != patched_words.word(net)
            if differs or any(pattern.fullmatch(name) for pattern in forced):
                changed.append((name, pin, "simulation" if differs else "named"))

    # MACRO INPUTS AND OUTPUT PORTS
    # An SRAM's or a tile's input whose word differs is rewired as a register's is.
    # An output port must keep its word, since the change goes in behind the ports.
    for name, (master, pins) in patched.cells.items():
        if is_kit(master):
            continue
        if name not in frozen.cells:
            sys.exit(f"macro {name} is new, which this ECO does not take")
        for pin, net in sorted(pins.items()):
            if patched.driver.get(net) == (name, pin):
                continue
            frozen_net = frozen.cells[name][1].get(pin)
            if frozen_net is None or frozen_words.word(frozen_net) != patched_words.word(net):
                changed.append((name, pin, "simulation"))
    for port, direction in patched.ports.items():
        if direction == "output" and frozen_words.word(port) != patched_words.word(port):
            sys.exit(f"output port {port} changes, which this ECO does not take")

    # REGISTER INPUTS
    # The layout rebuilt some cones (the collector's chains) under other names, so
    # the data pin of a register that keeps its next state also offers its net.
    changed_names = {name for name, _, _ in changed}
    for name, (master, pins) in frozen.cells.items():
        if REGISTER.match(master) and name not in changed_names and name in layout.cells and "D" in pins:
            layout_d = layout.cells[name][1].get("D")
            if layout_d is None or layout_words.word(layout_d) != frozen_words.word(pins["D"]):
                continue
            if telling(frozen_words.word(pins["D"])):
                by_value.setdefault(frozen_words.word(pins["D"]), ("pin", name, "D"))

    # NEW LOGIC
    new_cells = {}
    net_names = {}

    def new_net(net):
        return net_names.setdefault(net, f"{args.prefix}net_{len(net_names)}")

    def reference(net, exact=False):
        value = constant(net)
        if value is not None:
            return ("const", value)
        if patched.ports.get(net) == "input":
            return ("port", net)
        name, pin = patched.driver[net]
        if name in new_registers:
            return ("new", new_net(net))
        if not patched.is_gate(name):
            if name not in layout.cells:
                sys.exit(f"{name} drives {net} but is not in the layout")
            return ("pin", name, pin)
        found = None if exact else by_value.get(patched_words.word(net))
        if found:
            return found
        if name not in new_cells:
            new_cells[name] = None
            master, pins = patched.cells[name]
            connections = []
            for cell_pin, cell_net in sorted(pins.items()):
                if cell_pin in OUTPUTS:
                    connections.append((cell_pin, ("new", new_net(cell_net))))
                else:
                    connections.append((cell_pin, reference(cell_net, exact)))
            new_cells[name] = (master, connections)
        return ("new", new_net(net))

    registers_out = []
    for name in new_registers:
        master, pins = patched.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in OUTPUTS:
                connections.append((pin, ("new", new_net(net))))
            elif pin == "CLK" and net == "clk":
                connections.append((pin, ("clock",)))
            elif pin == "SE" and net == "scan_en":
                connections.append((pin, ("scan_enable",)))
            else:
                connections.append((pin, reference(net)))
        registers_out.append((name, master, connections))
    # A named register's change is too rare for random words to see, so no net of
    # its new cone is taken by value: the cone is copied down to registers, macros
    # and ports.
    rewires = [(name, pin, reference(patched.cells[name][1][pin], why == "named"), why) for name, pin, why in changed]

    # TCL DATA
    def tcl_reference(ref):
        return "{" + " ".join(ref) + "}"

    def tcl_pins(connections):
        return " ".join("{" + pin + " " + tcl_reference(ref) + "}" for pin, ref in connections)

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from\n")
        out.write(f"#   {args.frozen}\n#   {args.patched}\n#   {args.layout}\n")
        out.write("set eco_registers {\n")
        for name, master, connections in registers_out:
            out.write(f"  {{{{{name}}} {master} {{{tcl_pins(connections)}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for index, (name, (master, connections)) in enumerate(sorted(new_cells.items())):
            out.write(f"  {{{args.prefix}{index} {master} {{{tcl_pins(connections)}}}}}\n")
        out.write("}\nset eco_rewires {\n")
        for name, pin, ref, _ in rewires:
            out.write(f"  {{{{{name}}} {pin} {tcl_reference(ref)}}}\n")
        out.write("}\n")

    print(f"new registers and clock gates: {len(registers_out)}")
    for name, master, _ in registers_out:
        print(f"  {name} {master}")
    print(f"changed register and macro pins: {len(rewires)}")
    for name, pin, _, why in rewires:
        print(f"  {name}/{pin} ({why})")
    print(f"new gates: {len(new_cells)}")
    counts = {}
    for master, _ in new_cells.values():
        counts[master] = counts.get(master, 0) + 1
    for master, count in sorted(counts.items()):
        print(f"  {master} {count}")


if __name__ == "__main__":
    main()
