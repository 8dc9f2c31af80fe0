#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "reg", "logic", "tri", "signed", "unsigned", "var")
KEYWORDS = {"module", "endmodule", "wire", "assign", "supply0", "supply1", "tri", "reg", "logic", "specify",
            "endspecify", "primitive", "endprimitive"} | set(DIRECTIONS)
SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if not token.startswith(("//", "/*")):
            yield token, match.start(), match.end()


def bit(name, index):
    return name if index is None else f"{name}[{index}]"


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if value[0] in "sS":
        base, digits = value[1].lower(), value[2:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for d in digits for b in (d * 4 if d in "xz" else f"{int(d, 16):04b}")]
    elif base == "o":
        bits = [b for d in digits for b in (d * 3 if d in "xz" else f"{int(d, 8):03b}")]
    else:
        bits = list(f"{int(digits):b}")
    size = int(width) if width else len(bits)
    bits = (["0"] * size + bits)[-size:]
    return [f"1'b{b}" for b in bits]


# MODULES
class Module:
    def __init__(self, name, text, start):
        self.name = name
        self.text = text
        self.start = start
        self.end = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges and self.ranges[name] is not None:
            return [bit(name, i) for i in span(*self.ranges[name])]
        return [name]

    def port_bits(self, direction=None):
        return [b for port in self.ports if direction in (None, self.directions.get(port))
                for b in self.bits_of(port)]


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = None
        self.pins = {}


class Reader:
    def __init__(self, module, stream):
        self.module = module
        self.stream = stream
        self.lookahead = []

    def next(self):
        if self.lookahead:
            return self.lookahead.pop()
        try:
            return next(self.stream)
        except StopIteration:
            raise NetlistError(f"{self.module}: unexpected end of file")

    def peek(self):
        item = self.next()
        self.lookahead.append(item)
        return item[0]

    def expect(self, wanted):
        token = self.next()[0]
        if token != wanted:
            raise NetlistError(f"{self.module}: expected '{wanted}', found '{token}'")

    def range(self):
        self.expect("[")
        msb = int(self.next()[0])
        if self.peek() == "]":
            self.next()
            return msb, msb
        self.expect(":")
        lsb = int(self.next()[0])
        self.expect("]")
        return msb, lsb

    def skip_to(self, wanted):
        while self.next()[0] != wanted:
            pass


def read_declaration(reader, module, kind):
    while reader.peek() in NET_TYPES:
        reader.next()
    width = reader.range() if reader.peek() == "[" else None
    while True:
        name = reader.next()[0]
        if kind in DIRECTIONS:
            module.directions[name] = kind
            if name not in module.ports:
                module.ports.append(name)
        module.ranges.setdefault(name, width)
        if width is not None:
            module.ranges[name] = width
        while reader.peek() == "[":
            reader.range()
        following = reader.peek()
        if following == ",":
            reader.next()
            if reader.peek() in DIRECTIONS:
                return
            continue
        if following == "=":
            reader.skip_to(";")
            reader.lookahead.append((";", 0, 0))
        return


def read_expression(reader, module):
    token = reader.next()[0]
    if token == "{":
        bits = []
        while True:
            if reader.peek() == "}":
                reader.next()
                return bits
            bits.extend(read_expression(reader, module))
            if reader.peek() == ",":
                reader.next()
    if "'" in token:
        return constant_bits(token)
    if reader.peek() == "[":
        msb, lsb = reader.range()
        return [bit(token, i) for i in span(msb, lsb)]
    return module.bits_of(token)


def read_instance(reader, module, cell, start):
    if reader.peek() == "#":
        reader.next()
        depth = 0
        while True:
            token = reader.next()[0]
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                break
    name = reader.next()[0]
    instance = Instance(cell, name, start)
    reader.expect("(")
    while reader.peek() != ")":
        token = reader.next()[0]
        if token == ",":
            continue
        if token != ".":
            raise NetlistError(f"{module.name}: instance {name} connects by order, which is not read")
        pin = reader.next()[0]
        reader.expect("(")
        instance.pins[pin] = [] if reader.peek() == ")" else read_expression(reader, module)
        reader.expect(")")
    reader.next()
    _, _, end = reader.next()
    instance.end = end
    module.instances.append(instance)


def read_header(reader, module):
    if reader.peek() == "#":
        reader.next()
        depth = 0
        while True:
            token = reader.next()[0]
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                break
    if reader.peek() == "(":
        reader.next()
        while True:
            token = reader.next()[0]
            if token == ")":
                break
            if token in DIRECTIONS:
                read_declaration(reader, module, token)
            elif token != ",":
                module.ports.append(token)
    reader.expect(";")


def read_modules(path, bodies=True):
    text = Path(path).read_text()
    stream = tokens(text)
    modules = {}
    for token, start, _ in stream:
        if token == "primitive":
            for inner, _, _ in stream:
                if inner == "endprimitive":
                    break
            continue
        if token != "module":
            continue
        name = next(stream)[0]
        module = Module(name, text, start)
        reader = Reader(name, stream)
        read_header(reader, module)
        while True:
            token, begin, end = reader.next()
            if token == "endmodule":
                module.end = begin
                break
            if token in DIRECTIONS or token in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                read_declaration(reader, module, token)
            elif token == "assign" and bodies:
                target = read_expression(reader, module)
                reader.expect("=")
                source = read_expression(reader, module)
                if len(target) != len(source):
                    raise NetlistError(f"{name}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            elif token == "specify":
                reader.skip_to("endspecify")
            elif bodies and re.match(r"[A-Za-z_\\]", token) and token not in KEYWORDS and reader.peek() != "=":
                read_instance(reader, module, token, begin)
        modules[name] = module
    return modules


# LIBRARY
def base_cell(name):
    return SUFFIX.sub("", name)


class Library:
    def __init__(self, paths):
        self.directions = {}
        for path in paths:
            for name, module in read_modules(path, bodies=False).items():
                self.directions[base_cell(name)] = module.directions

    def direction(self, cell, pin):
        pins = self.directions.get(base_cell(cell))
        if pins is None:
            raise NetlistError(f"no model of cell {cell}")
        if pin not in pins:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return pins[pin]


# CHAINS
def classify(cell, pin):
    base = base_cell(cell)
    if re.match(r"(BUF|HB|CKBUF)", base) and pin == "Y":
        return "buffer", "A"
    if re.match(r"(INV|CKINV)", base) and pin == "Y":
        return "inverter", "A"
    if re.match(r"SDFH", base) and pin == "QN":
        return "flop", "SI"
    if re.match(r"(DLL|DHL)", base) and pin == "Q":
        return "latch", "D"
    return None, None


class Design:
    def __init__(self, netlists, library):
        self.modules = {}
        for path in netlists:
            self.modules.update(read_modules(path))
        self.library = library
        self.chains = {}
        self.drivers = {}

    def pin_direction(self, instance, pin):
        if instance.cell in self.modules:
            direction = self.modules[instance.cell].directions.get(pin)
            if direction is None:
                raise NetlistError(f"module {instance.cell} has no port {pin}")
            return direction
        return self.library.direction(instance.cell, pin)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(net, driver):
            if net in drivers:
                raise NetlistError(f"{module.name}: net {net} has two drivers, {describe(drivers[net])} and "
                                   f"{describe(driver)}")
            drivers[net] = driver

        for net in module.port_bits("input"):
            add(net, ("port", net))
        for target, source in module.assigns:
            add(target, ("assign", source))
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                if not nets or self.pin_direction(instance, pin) != "output":
                    continue
                width = len(nets)
                for offset, net in enumerate(nets):
                    if not net.startswith("1'b"):
                        add(net, ("pin", instance, pin, width - 1 - offset))
        self.drivers[module.name] = drivers
        return drivers

    def trace_module(self, name):
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        drivers = self.driver_map(module)
        if "scan_out" not in module.ranges or "scan_in" not in module.ranges:
            raise NetlistError(f"{name} has no scan_in and scan_out buses")
        chains = []
        for index in span(*module.ranges["scan_out"]):
            chains.append(self.trace_chain(module, drivers, index))
        chains.reverse()
        seen = {}
        for chain in chains:
            for flop in chain["flops"]:
                if flop in seen:
                    raise NetlistError(f"{name}: flop {flop} sits on chains {seen[flop]} and {chain['index']}")
                seen[flop] = chain["index"]
        # Spare flip-flops stay out of the chains, with their clock pins tied low.
        off_chain = [i.name for i in module.instances
                     if base_cell(i.cell).startswith(("SDF", "DFF", "ASYNC_DFF")) and i.name not in seen
                     and not i.name.lstrip("\\").startswith("spare_")]
        local = sum(1 for i in module.instances if base_cell(i.cell).startswith("SDF"))
        self.chains[name] = {"chains": chains, "off_chain": off_chain, "local_flops": local}
        return self.chains[name]

    def trace_chain(self, module, drivers, index):
        net = f"scan_out[{index}]"
        flops, latches, inverters, buffers = [], [], 0, 0
        visited = set()
        while True:
            if net in visited:
                raise NetlistError(f"{module.name}: scan_out[{index}] runs in a loop at net {net}")
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"{module.name}: scan_out[{index}] reaches net {net}, which has no driver")
            if driver[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if not match or int(match.group(1)) != index:
                    raise NetlistError(f"{module.name}: scan_out[{index}] starts at input {net}, not scan_in[{index}]")
                break
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    raise NetlistError(f"{module.name}: scan_out[{index}] is tied to {net}")
                continue
            _, instance, pin, position = driver
            if instance.cell in self.modules:
                inner = self.trace_module(instance.cell)["chains"]
                if pin != "scan_out":
                    raise NetlistError(f"{module.name}: scan_out[{index}] passes through {instance.name}.{pin}")
                chain = next(c for c in inner if c["index"] == position)
                flops.extend(f"{instance.name}/{flop}" for flop in reversed(chain["flops"]))
                latches.extend(f"{instance.name}/{latch}" for latch in chain["latches"])
                inverters += chain["inverters"]
                buffers += chain["buffers"]
                nets = instance.pins["scan_in"]
                net = nets[len(nets) - 1 - position]
                continue
            kind, follow = classify(instance.cell, pin)
            if kind is None:
                raise NetlistError(f"{module.name}: scan_out[{index}] reaches {instance.cell} {instance.name} "
                                   f"at pin {pin}, which is no buffer, inverter, scan flip-flop or lockup latch")
            if kind == "flop":
                flops.append(instance.name)
                inverters += 1
            elif kind == "inverter":
                inverters += 1
            elif kind == "latch":
                latches.append(instance.name)
            else:
                buffers += 1
            nets = instance.pins.get(follow)
            if not nets or len(nets) != 1:
                raise NetlistError(f"{module.name}: {instance.name}.{follow} is unconnected")
            net = nets[0]
            if net.startswith("1'b"):
                raise NetlistError(f"{module.name}: scan_out[{index}] is tied to {net} at {instance.name}.{follow}")
        flops.reverse()
        return {"index": index, "length": len(flops), "inverters": inverters, "invert": inverters % 2,
                "buffers": buffers, "latches": latches, "flops": flops}


def describe(driver):
    if driver[0] == "pin":
        return f"{driver[1].name}.{driver[2]}"
    return f"{driver[0]} {driver[1]}"


# PATCHES
def replace_pin(text, instance, pin, net):
    statement = text[instance.start:instance.end]
    patched, count = re.subn(r"\.%s\s*\([^()]*\)" % re.escape(pin), f".{pin}({net})", statement)
    if count != 1:
        raise NetlistError(f"{instance.name} has no single pin {pin}")
    return text[:instance.start] + patched + text[instance.end:]


def raw_net(net):
    return net + " " if net.startswith("\\") else net


def patch(design, top, case):
    module = design.modules[top]
    instances = {i.name: i for i in module.instances}
    kind = case["kind"]
    if kind in ("tie_scan_enable", "scan_in_from_logic"):
        chain = design.trace_module(top)["chains"][case["chain"]]
        flop = instances[chain["flops"][case["position"]]]
        if kind == "tie_scan_enable":
            return replace_pin(module.text, flop, "SE", "1'b0"), f"{flop.name}.SE tied low"
        drivers = design.driver_map(module)
        for name in chain["flops"][case["position"]:]:
            flop = instances[name]
            driver = drivers.get(flop.pins["D"][0])
            if driver and driver[0] == "pin" and classify(driver[1].cell, driver[2])[0] is None:
                data = flop.pins["D"][0]
                return replace_pin(module.text, flop, "SI", raw_net(data)), f"{flop.name}.SI from its D net {data}"
        raise NetlistError("no flop on the chain has a logic gate on D")
    if kind == "hold":
        drivers = design.driver_map(module)
        net = case["port"]
        while True:
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                raise NetlistError(f"no flip-flop drives {case['port']}")
            if driver[0] == "assign":
                net = driver[1]
                continue
            role, follow = classify(driver[1].cell, driver[2])
            if role == "flop":
                break
            if role not in ("buffer", "inverter"):
                raise NetlistError(f"{case['port']} is driven through {driver[1].cell}")
            net = driver[1].pins[follow][0]
        flop = driver[1]
        hold = "hold_loop_d"
        inverter = f"INVx1_ASAP7_75t_L hold_loop_inverter (.A({raw_net(flop.pins['QN'][0])}), .Y({hold}));\n"
        text = module.text[:module.end] + inverter + module.text[module.end:]
        text = replace_pin(text, flop, "D", hold)
        text = text[:flop.start] + f"wire {hold};\n " + text[flop.start:]
        return text, f"{flop.name} holds its state, so its reset is lost"
    raise NetlistError(f"unknown patch {kind}")


# COMMANDS
def write_chains(result, out):
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as stream:
        for chain in result["chains"]:
            stream.write(f"{chain['index']} {chain['length']} {chain['invert']}\n")
    summary = {key: value for key, value in result.items() if key != "chains"}
    summary["chains"] = [{key: value for key, value in chain.items() if key != "flops"} for chain in result["chains"]]
    out.with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("trace", "patch"))
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--library", action="append", default=[], help="cell or macro models, for pin directions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--case", help="patch: JSON case file")
    parser.add_argument("--name", help="patch: the case in the file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = Design(args.netlist, Library(args.library))
        if args.command == "trace":
            result = design.trace_module(args.top)
            for chain in result["chains"]:
                print(f"chain {chain['index']:2}: {chain['length']:5} flip-flops, {chain['inverters']:5} inversions, "
                      f"{'inverting' if chain['invert'] else 'non-inverting'}, {len(chain['latches'])} latches")
            total = sum(chain["length"] for chain in result["chains"])
            print(f"{len(result['chains'])} chains, {total} flip-flops, longest "
                  f"{max(chain['length'] for chain in result['chains'])}")
            if result["off_chain"]:
                raise NetlistError(f"{len(result['off_chain'])} flip-flops are on no chain, "
                                   f"the first {result['off_chain'][0]}")
            write_chains(result, Path(args.out))
        else:
            cases = json.loads(Path(args.case).read_text())
            text, what = patch(design, args.top, cases[args.name])
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(text)
            print(f"{args.name}: {what}")
    except NetlistError as error:
        sys.exit(f"FAIL {error}")


if __name__ == "__main__":
    main()
