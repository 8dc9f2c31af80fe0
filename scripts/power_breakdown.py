#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import json
import os
import re
import statistics
import sys
import tomllib

from check_floorplan import read_lef

MILLIWATT = 1e3
FEMTOJOULE = 1e-15
QUIET_SHARE = 1e-3
DEFAULT_CLOCK_SLEW = 40.0  # ps, when the report gives none

REGISTER = re.compile(r'^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)')
REPEATER = re.compile(r'^(BUF|HB|INV|CKINV)')
NONINVERTING = re.compile(r'^(BUF|HB)')
CLOCK_GATE = re.compile(r'^ICG')
SYNTHESIZED = re.compile(r'^_\d+_$')
UNNAMED = re.compile(r'^(_\d+_|rebuffer\d+|load_slew\d+|remap\d+|eco\d+_\w+)$')
THRESHOLDS = [('_SL', 'SLVT'), ('_L', 'LVT'), ('_R', 'RVT')]

CLOCK_TREE = 'tree buffers and inverters'
CLOCK_GATES = 'clock gates'
CLOCK_PINS = 'register clock pins (estimate)'
REGISTERS = 'registers'
PHYSICAL = 'fill, decap and tap cells'


# READERS
def plain(name):
    return name.replace('\\', '')


def read_instances(path):
    power = {}
    with open(path) as rows:
        header = next(rows).rstrip('\n').split('\t')
        if header[:5] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w']:
            raise ValueError(f'{path}: unexpected header {header}')
        for row in rows:
            words = row.rstrip('\n').split('\t')
            power[words[0]] = (words[1], float(words[2]), float(words[3]), float(words[4]))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_components(path):
    # COMPONENTS come ahead of the wiring, so the rest of a routed DEF is never read.
    components = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith('COMPONENTS'):
                break
        statement = ''
        for line in lines:
            if line.startswith('END COMPONENTS'):
                break
            statement += line
            if statement.rstrip().endswith(';'):
                words = statement.split()
                components[plain(words[1])] = words[2]
                statement = ''
    return components


def synthesized_names(paths):
    names = set()
    pattern = re.compile(r'^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
    for path in paths:
        names |= {plain(name) for name in pattern.findall(open(path).read())}
    return names


# NETLIST
class Netlist:
    def __init__(self, path, macros):
        self.masters = {}
        self.connections = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.missing = set()
        ports = {}
        ranges = {}
        aliases = {}
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
        statements = re.split(r';\s*\n', text)

        # Declarations
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] in ('input', 'output', 'inout', 'wire'):
                bus = re.match(r'\s*\w+\s+\[(\d+):(\d+)\]\s+(\S+)', statement)
                names = [plain(bus.group(3))] if bus else [plain(name) for name in words[1:]]
                for name in names:
                    if bus:
                        ranges[name] = (int(bus.group(1)), int(bus.group(2)))
                    if words[0] != 'wire':
                        ports.update((bit, words[0]) for bit in self._bits(name, ranges))
            elif words[0] == 'assign':
                match = re.match(r'\s*assign\s+(\S+)\s*=\s*(\S+)', statement)
                if match and "'" not in match.group(2):
                    aliases[plain(match.group(1))] = plain(match.group(2))

        # Instances
        instance = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
        connection = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
        for statement in statements:
            match = instance.match(statement)
            if not match or match.group(1) in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
                continue
            master, name = match.group(1), plain(match.group(2))
            macro = macros.get(master)
            if macro is None:
                self.missing.add(master)
                continue
            self.masters[name] = master
            pins = {}
            for pin, expression in connection.findall(match.group(3)):
                nets = self._expression(expression, ranges)
                if len(nets) == 1 and pin in macro['pins']:
                    bits = [pin]
                else:
                    # A bus pin takes its bits from the most significant down, as the LEF numbers them.
                    found = [re.fullmatch(re.escape(pin) + r'\[(\d+)\]', key) for key in macro['pins']]
                    indices = sorted((int(bit.group(1)) for bit in found if bit), reverse=True)
                    bits = [f'{pin}[{index}]' for index in indices]
                pins.update((bit, net) for bit, net in zip(bits, nets) if net is not None)
            self.connections[name] = pins
            for pin, net in pins.items():
                if macro['pins'].get(pin) == 'OUTPUT':
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # Ports
        for port, direction in ports.items():
            net = aliases.get(port, port)
            if direction == 'input':
                self.drivers[net] = ('', port)
            else:
                self.loads[net].append(('', port))

    @staticmethod
    def _bits(name, ranges):
        if name not in ranges:
            return [name]
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]

    def _expression(self, expression, ranges):
        items = expression.strip('{} \n').split(',') if expression.startswith('{') else [expression]
        nets = []
        for item in items:
            item = item.strip()
            if not item or "'" in item:
                nets.append(None)
            elif item.startswith('\\'):
                nets.append(plain(item))
            else:
                nets += self._bits(item, ranges)
        return nets

    def outputs(self, name):
        return [net for pin, net in self.connections[name].items() if self.drivers.get(net) == (name, pin)]

    def inputs(self, name):
        return [net for pin, net in self.connections[name].items() if self.drivers.get(net) != (name, pin)]


# CLOCK NETWORK
def clock_cells(netlist, macros):
    sinks = []
    for name, master in netlist.masters.items():
        pins = netlist.connections[name]
        if REGISTER.match(master) or CLOCK_GATE.match(master):
            sinks.append(pins.get('CLK'))
        elif macros[master]['class'].startswith('BLOCK'):
            sinks += [net for pin, net in pins.items() if pin.lower() == 'clk']

    # Back from every clock pin through buffers, inverters and clock gates
    found = {name for name, master in netlist.masters.items() if CLOCK_GATE.match(master)}
    seen = set()
    pending = [net for net in sinks if net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver, pin = netlist.drivers.get(net, ('', ''))
        master = netlist.masters.get(driver, '')
        if REPEATER.match(master):
            found.add(driver)
            pending += netlist.inputs(driver)
        elif CLOCK_GATE.match(master) and pin == 'GCLK':
            pending.append(netlist.connections[driver].get('CLK'))
    return found


# SCAN INVERTERS
def inverters_on_qn(netlist):
    # Repair may put buffers between a flip-flop and its inverter, so the walk back passes them.
    found = set()
    for name, master in netlist.masters.items():
        if not master.startswith('INV'):
            continue
        net = netlist.connections[name].get('A')
        while True:
            driver, pin = netlist.drivers.get(net, ('', ''))
            master = netlist.masters.get(driver, '')
            if REGISTER.match(master) and pin == 'QN':
                found.add(name)
            elif NONINVERTING.match(master):
                net = netlist.connections[driver].get('A')
                continue
            break
    return found


# LIBERTY
def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index
    raise ValueError('unbalanced braces in Liberty')


def groups(text, keyword, argument=r'[^)]*'):
    for match in re.finditer(rf'\b{keyword}\s*\(\s*({argument})\s*\)\s*\{{', text):
        yield text[match.end() - 1:block_end(text, match.end() - 1) + 1]


def table_value(body, slew):
    values = [float(value) for value in re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', body).group(1).split(',')]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    if not index or len(values) == 1:
        return values[0]
    points = [float(value) for value in index.group(1).split(',')]
    position = next((step for step in range(len(points) - 2) if slew <= points[step + 1]), len(points) - 2)
    low, high = points[position], points[position + 1]
    return values[position] + (slew - low) / (high - low) * (values[position + 1] - values[position])


def read_clock_pin_energy(paths, masters, slew):
    # Each master's CLK internal power groups, as (condition, mean of rise and fall energy in fJ)
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as source:
            text = source.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            if match.group(1) not in masters:
                continue
            cell = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
            for pin in groups(cell, 'pin', r'"?CLK"?'):
                entries = []
                for power in groups(pin, 'internal_power'):
                    when = re.search(r'when\s*:\s*"([^"]*)"', power)
                    energies = [table_value(table, slew) for table in
                                itertools.chain(groups(power, 'rise_power'), groups(power, 'fall_power'))]
                    entries.append((when.group(1) if when else '', sum(energies) / 2))
                found[match.group(1)] = entries
    return found


CONDITIONS = {}


def probability(condition, duty):
    # Summed over every state of the pins that the condition names, with the pins taken as independent.
    if not condition:
        return 1.0
    if condition not in CONDITIONS:
        pins = sorted(set(re.findall(r'[A-Za-z_]\w*', condition)))
        expression = condition.replace('!', ' not ').replace('*', ' and ').replace('&', ' and ')
        expression = expression.replace('+', ' or ').replace('|', ' or ')
        CONDITIONS[condition] = (pins, compile(expression, 'when', 'eval'))
    pins, code = CONDITIONS[condition]
    total = 0.0
    for state in itertools.product((False, True), repeat=len(pins)):
        if eval(code, {'__builtins__': {}}, dict(zip(pins, state))):
            weight = 1.0
            for pin, value in zip(pins, state):
                weight *= duty(pin) if value else 1 - duty(pin)
            total += weight
    return total


def clock_pin_power(netlist, registers, power, activity, energies):
    # A register's CLK pin power is its CLK energy, weighted by the state of the other pins, times its clock rate.
    # Where the data pins do not toggle, the sign-off internal power is that of the clock pin alone, which checks it.
    estimates = {}
    ratios = []
    for name in registers:
        master = netlist.masters[name]
        if master not in energies or name not in power:
            continue

        def duty(pin):
            return activity.get(f'{name}.{pin}', (0.0, 0.5))[1]

        rate = activity.get(f'{name}.CLK', (0.0, 0.0))[0]
        energy = sum(probability(when, duty) * value for when, value in energies[master])
        estimate = energy * FEMTOJOULE * rate
        internal = power[name][1]
        estimates[name] = min(estimate, internal)
        data = [activity.get(f'{name}.{pin}', (0.0, 0.0))[0] for pin in netlist.connections[name]
                if pin not in ('CLK', 'SE')]
        if rate and internal and max(data, default=0.0) < QUIET_SHARE * rate:
            ratios.append(estimate / internal)
    return estimates, ratios


# FUNCTIONS
TILE_FUNCTIONS = ['window file', 'rotate and merge', 'realigner', 'program buffers', 'scheduler', 'ports',
                  'hold cells', 'other (decode, rules, map client, resets, scan enable)']
TOP_FUNCTIONS = ['broadcast repeaters', 'collector chains', 'hold cells', 'AXI and maps', 'port buffers',
                 'other (dispatcher, resets, clock divider, scan enable)']


def tile_function(name, pin=''):
    if name == '':
        return 'ports'
    if name.startswith('g_context'):
        return 'program buffers' if 'program' in name else 'window file'
    if name.startswith(('program', 'u_program')):
        return 'program buffers'
    if name.startswith('u_rmw'):
        return 'rotate and merge'
    if name.startswith('u_realign'):
        return 'realigner'
    if name.startswith('u_sched'):
        return 'scheduler'
    if name.startswith(('header_data', 'u_header_gate', 'input', 'output', 'scan_out_buffer')):
        return 'ports'
    if name.startswith('hold'):
        return 'hold cells'
    return TILE_FUNCTIONS[-1]


def top_function(name, pin=''):
    if name == '':
        if pin.startswith('hdr_out'):
            return 'collector chains'
        if pin.startswith(('s_axi', 'axi')):
            return 'AXI and maps'
        return TOP_FUNCTIONS[-1]
    if name.startswith('u_tile'):
        if pin.startswith(('hdr_in', 'prog')):
            return 'broadcast repeaters'
        if pin.startswith(('lmap', 'qmap')):
            return 'AXI and maps'
        if pin.startswith('hdr_out'):
            return 'collector chains'
        return TOP_FUNCTIONS[-1]
    if name.startswith(('collector', 'u_collector')):
        return 'collector chains'
    if name.startswith(('u_axi_slave', 'u_map_server', 'u_mem_engine')):
        return 'AXI and maps'
    if name.startswith(('input', 'output')):
        return 'port buffers'
    if name.startswith('hold'):
        return 'hold cells'
    return TOP_FUNCTIONS[-1]


def trace(netlist, macros, cells, blocked, function, rest):
    # Each cell takes the function of the first register, macro pin or port that its output reaches, and failing
    # that of the first that reaches its inputs. Where several are reached at the same depth the most frequent
    # function wins. Scan enable pins count as the rest, since that tree serves every register alike.
    def endpoint(name, pin):
        if name == '':
            return function('', pin)
        master = netlist.masters[name]
        if REGISTER.match(master) or CLOCK_GATE.match(master):
            return rest if pin == 'SE' else function(name, pin)
        if macros[master]['class'].startswith('BLOCK'):
            return function(name, pin)
        return None

    def neighbours(name, direction):
        if direction == 'forward':
            return [load for net in netlist.outputs(name) for load in netlist.loads.get(net, [])]
        return [netlist.drivers[net] for net in netlist.inputs(name) if net in netlist.drivers]

    results = {}
    for direction in ('forward', 'backward'):
        depth = {}
        votes = {}
        for start in cells:
            # Depth first on a stack of its own, since repeater chains run deeper than the recursion limit
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in depth and not expanded:
                    continue
                around = [(other, pin) for other, pin in neighbours(name, direction) if other not in blocked]
                if not expanded:
                    depth[name] = None
                    stack.append((name, True))
                    stack += [(other, False) for other, _ in around
                              if other and other not in depth and endpoint(other, '') is None]
                    continue
                best = None
                tally = collections.Counter()
                for other, pin in around:
                    group = endpoint(other, pin)
                    if group is not None:
                        level, found = 1, collections.Counter([group])
                    elif depth.get(other) is not None:
                        level, found = depth[other] + 1, votes[other]
                    else:
                        continue
                    if best is None or level < best:
                        best, tally = level, collections.Counter(found)
                    elif level == best:
                        tally.update(found)
                depth[name] = best
                votes[name] = tally
        for name in cells:
            if name not in results and depth.get(name) is not None:
                ranked = sorted(votes[name].items(), key=lambda item: (-item[1], item[0]))
                results[name] = (ranked[0][0], direction)
    return results


# ROLES
def physical_role(name, master, macro):
    kind = macro['class'] if macro else 'CORE'
    if kind.startswith(('BLOCK', 'PAD', 'RING')):
        return 'macros (tiles and SRAMs)' if kind.startswith('BLOCK') else 'pads'
    if master.startswith('DECAP'):
        return 'decap'
    if kind.startswith('CORE SPACER') or master.startswith('FILLER'):
        return 'fill'
    if kind.startswith(('CORE WELLTAP', 'ENDCAP', 'CORE ENDCAP')):
        return 'row-end well taps (PHY_EDGE_ROW)' if name.startswith('PHY_EDGE') else 'tap cells'
    return None


LOGIC_ROLES = [
    ('Logic', 'registers'),
    ('Logic', 'synthesized gates'),
    ('Logic', 'gates built by the flow'),
    ('Repeaters', 'repair buffers (rebuffer, load_slew)'),
    ('Repeaters', 'rebuilt logic (remap)'),
    ('Repeaters', 'port buffers'),
    ('Hold cells', ''),
    ('Clock', 'buffers and gates'),
    ('Scan inverters', ''),
    ('ECO cells', ''),
]
APART_ROLES = ['spare cells', 'fill', 'decap', 'tap cells', 'row-end well taps (PHY_EDGE_ROW)',
               'macros (tiles and SRAMs)', 'pads']


def cell_role(name, master, macro, clock, scan_inverters, synthesized):
    physical = physical_role(name, master, macro)
    if physical:
        return physical
    if name.startswith('spare_'):
        return 'spare cells'
    if name in clock or CLOCK_GATE.match(master):
        return 'buffers and gates'
    if name.startswith('eco'):
        return 'ECO cells'
    if name.startswith('hold'):
        return 'Hold cells'
    if name.startswith(('rebuffer', 'load_slew')):
        return 'repair buffers (rebuffer, load_slew)'
    if name.startswith(('input', 'output', 'scan_out_buffer')):
        return 'port buffers'
    if name.startswith('remap'):
        return 'rebuilt logic (remap)'
    if name in scan_inverters:
        return 'Scan inverters'
    if REGISTER.match(master):
        return 'registers'
    if name in synthesized:
        return 'synthesized gates'
    return 'gates built by the flow'


# HOLD CELLS
def hold_end(netlist, macros, clock, name):
    found = set()
    pending = [name]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for net in netlist.outputs(current):
            for other, pin in netlist.loads.get(net, []):
                master = netlist.masters.get(other, '')
                if other and NONINVERTING.match(master) and other not in clock:
                    pending.append(other)
                elif other == '':
                    found.add('output port')
                elif REGISTER.match(master):
                    found.add(f'{pin} of a flip-flop')
                elif macros[master]['class'].startswith('BLOCK'):
                    kind = 'tile' if master == 'hed_tile' else 'SRAM'
                    found.add(f'{kind} pin {pin.split("[")[0]}')
                elif CLOCK_GATE.match(master):
                    found.add(f'{pin} of a clock gate')
                else:
                    found.add('logic input')
    return ' and '.join(sorted(found)) or 'nothing'


# TABLES
def list_table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        for column, value in enumerate(row):
            lines.append(f'   {"*" if column == 0 else " "} - {value}')
    return lines + ['']


def milliwatts(value):
    return f'{value * MILLIWATT:.3f}'


def share(value, total):
    return f'{100 * value / total:.1f}' if total else '-'


def count(value):
    return f'{value:,}'


def threshold(master):
    return next((name for suffix, name in THRESHOLDS if master.endswith(suffix)), 'other')


def heading(text, underline):
    return [text, underline * len(text), '']


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', choices=['tile', 'top'], required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--instances', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--synth', action='append', default=[])
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--limits')
    parser.add_argument('--tile-report')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    figures = report['figures']
    macros = read_lef(arguments.lef)
    power = read_instances(arguments.instances)
    activity = read_activity(arguments.activity)
    netlist = Netlist(arguments.netlist, macros)
    if netlist.missing:
        sys.exit(f'no LEF for {" ".join(sorted(netlist.missing))}')
    components = read_components(arguments.layout)
    synthesized = synthesized_names(arguments.synth)
    function = tile_function if arguments.level == 'tile' else top_function
    functions = TILE_FUNCTIONS if arguments.level == 'tile' else TOP_FUNCTIONS
    rest = functions[-1]

    # CELL KINDS
    clock = clock_cells(netlist, macros)
    registers = {name for name, master in netlist.masters.items() if REGISTER.match(master)}
    blocks = {name for name, master in netlist.masters.items() if macros[master]['class'].startswith('BLOCK')}

    def named_function(name):
        if UNNAMED.match(name):
            return None
        group = function(name)
        return group if group != rest else None

    excluded = clock | registers | blocks
    cells = [name for name, pins in netlist.connections.items()
             if pins and name not in excluded and named_function(name) is None]
    traced = trace(netlist, macros, cells, clock, function, rest)
    slew = figures.get('clock_slew_ps') or DEFAULT_CLOCK_SLEW
    energies = read_clock_pin_energy(arguments.liberty, {netlist.masters[name] for name in registers}, slew)
    clock_pins, ratios = clock_pin_power(netlist, registers, power, activity, energies)
    unestimated = sorted({netlist.masters[name] for name in registers} - set(energies))

    # POWER GROUPS
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])

    def add(group, internal, switching, leakage, cells=1):
        entry = totals[group]
        entry[0] += cells
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    by_threshold = collections.defaultdict(lambda: [0, 0.0])
    unmatched = []
    eco = [0, 0.0]
    sram_power = {}
    for name, (master, internal, switching, leakage) in power.items():
        if name in blocks:
            if internal or switching or leakage:
                sram_power[name] = (master, internal, switching, leakage)
            continue
        if name not in netlist.masters:
            unmatched.append(name)
            continue
        if physical_role(name, master, macros.get(master)):
            add(PHYSICAL, internal, switching, leakage)
            continue
        by_threshold[threshold(master)][0] += 1
        by_threshold[threshold(master)][1] += leakage
        if name.startswith('eco'):
            eco[0] += 1
            eco[1] += internal + switching + leakage
        if name in clock:
            add(CLOCK_GATES if CLOCK_GATE.match(master) else CLOCK_TREE, internal, switching, leakage)
        elif name in registers:
            pin = clock_pins.get(name, 0.0)
            add(CLOCK_PINS, pin, 0.0, 0.0)
            add(REGISTERS, internal - pin, switching, leakage)
        else:
            group = named_function(name) or traced.get(name, (rest, ''))[0]
            add(group, internal, switching, leakage)

    # MACROS
    # The top's sign-off charges each tile with its own run's power, and each SRAM with its Liberty power and the
    # limits' charge on top.
    macro_rows = []
    if arguments.level == 'top':
        limits = tomllib.load(open(arguments.limits, 'rb')) if arguments.limits else {}
        charges = limits.get('power', {}).get('macro_mw', {})
        for name, (master, internal, switching, leakage) in sorted(sram_power.items()):
            charge = charges.get(master, 0.0) / MILLIWATT
            macro_rows.append((f'SRAM ``{name}``', 1, internal, switching, leakage, charge))
        tiles = sorted(blocks - set(sram_power))
        if tiles:
            if not arguments.tile_report:
                sys.exit('the top holds tiles, and no --tile-report gives their power')
            tile = json.load(open(arguments.tile_report))['figures']
            macro_rows.append((f'tiles, {len(tiles)} x {tile["power_mw"]:.3f} mW', len(tiles),
                               *(len(tiles) * tile[f'{kind}_power_mw'] / MILLIWATT
                                 for kind in ('internal', 'switching', 'leakage')), 0.0))

    grand = sum(sum(entry[1:]) for entry in totals.values()) + sum(sum(row[2:]) for row in macro_rows)
    columns = [sum(entry[column] for entry in totals.values()) + sum(row[column + 1] for row in macro_rows)
               for column in (1, 2, 3)]
    signoff_total = figures['power_mw'] / MILLIWATT

    # HEADER
    inputs = [arguments.report, arguments.instances, arguments.activity, arguments.netlist, arguments.layout]
    inputs += arguments.synth + [path for path in (arguments.limits, arguments.tile_report) if path]
    design = report.get('name', arguments.level)
    lines = [f'.. Generated by scripts/power_breakdown.py from {", ".join(inputs)}', '']
    lines += heading(f'Power and cells of {design}', '=')
    summary = [item['text'] for item in report['checks'].get('power', {}).get('items', []) if item['name'] == 'total']
    window = (f' over the workload window from {figures["bench_workload_from_ns"]:g} to '
              f'{figures["bench_workload_to_ns"]:g} ns' if 'bench_workload_from_ns' in figures else '')
    lines += [f'Power comes from the sign-off run\'s power of each instance{window}'
              + (f' ({summary[0]})' if summary else '') + '.', '']

    # POWER BY COMPONENT
    def power_row(component, group, entry, cells=None):
        total = sum(entry[1:])
        return [component, group, cells or count(entry[0]), milliwatts(entry[1]), milliwatts(entry[2]),
                milliwatts(entry[3]), milliwatts(total), share(total, grand)]

    rows = [
        power_row('Clock network', CLOCK_TREE, totals[CLOCK_TREE]),
        power_row('', CLOCK_GATES, totals[CLOCK_GATES]),
        power_row('', CLOCK_PINS, totals[CLOCK_PINS], f'({count(totals[CLOCK_PINS][0])})'),
        power_row('Registers', 'the rest of their power', totals[REGISTERS]),
    ]
    present = [group for group in functions if group in totals]
    rows += [power_row('Logic' if index == 0 else '', group, totals[group]) for index, group in enumerate(present)]
    rows.append(power_row('Physical cells', PHYSICAL, totals[PHYSICAL]))
    for index, (label, number, internal, switching, leakage, charge) in enumerate(macro_rows):
        rows.append(power_row('Macros' if index == 0 else '', label, [number, internal, switching, leakage]))
        if charge:
            rows.append(['', 'charge above its Liberty power', '', '', '', '', milliwatts(charge),
                         share(charge, grand)])
    cell_total = sum(entry[0] for group, entry in totals.items() if group != CLOCK_PINS)
    rows.append(['Total', '', count(cell_total + sum(row[1] for row in macro_rows)),
                 *(milliwatts(column) for column in columns), milliwatts(grand), '100.0'])

    # The sign-off split covers the level's own cells and the SRAMs' Liberty power, but not the tiles or charges.
    parts = [figures[f'{kind}_power_mw'] / MILLIWATT for kind in ('internal', 'switching', 'leakage')]
    split = [milliwatts(part) for part in parts] if abs(sum(parts) - signoff_total) < 1e-9 else ['', '', '']
    rows.append(['Sign-off', 'power_mw', '', *split, milliwatts(signoff_total), ''])
    lines += heading('Power by component', '-')
    lines += list_table(['Component', 'Group', 'Cells', 'Internal (mW)', 'Switching (mW)', 'Leakage (mW)',
                         'Total (mW)', 'Share (%)'], rows)

    clock_network = sum(sum(totals[group][1:]) for group in (CLOCK_TREE, CLOCK_GATES))
    sequential = sum(sum(totals[group][1:]) for group in (CLOCK_PINS, REGISTERS))
    combinational = sum(sum(totals[group][1:]) for group in present)
    forward = sum(1 for group, direction in traced.values() if direction == 'forward')
    notes = [
        f'The clock network takes {milliwatts(clock_network + totals[CLOCK_PINS][1])} mW '
        f'({share(clock_network + totals[CLOCK_PINS][1], grand)}% of the total). Its cells are found by walking '
        f'back from every clock pin through buffers, inverters and clock gates, and they add up to '
        f'{milliwatts(clock_network)} mW, against {figures["clock_power_mw"]:.3f} mW in the sign-off clock figure.',
        f'The clock-pin share of register internal power is an estimate. Each register\'s CLK pin is charged with the '
        f'energy of its Liberty CLK tables at {slew:.0f} ps (the sign-off clock slew figure), each table weighted by '
        f'the chance of its condition from the duty of the other pins, times the transitions of its clock. '
        + (f'On the {len(ratios)} registers whose data pins toggle at under {100 * QUIET_SHARE:.1f}% of their clock, '
           f'where the sign-off internal power is that of the clock pin alone, the estimate is '
           f'{100 * statistics.median(ratios):.1f}% of it (median, {100 * min(ratios):.1f}% to '
           f'{100 * max(ratios):.1f}%).' if ratios else 'No register has quiet data pins to check it on.')
        + (f' Registers of {", ".join(unestimated)} have no CLK table and are charged nothing.' if unestimated else ''),
        f'Registers and their clock pins add up to {milliwatts(sequential)} mW, against '
        f'{figures["sequential_power_mw"]:.3f} mW in the sign-off sequential figure. Logic adds up to '
        f'{milliwatts(combinational)} mW, against {figures["combinational_power_mw"]:.3f} mW in the sign-off '
        f'combinational figure.',
        'A cell whose name gives its function is counted there (hold cells, port buffers, collector gates). The '
        'others (synthesized gates, repair buffers, rebuilt logic and the ECO\'s cells) take the function of the '
        'first register, macro pin or port that their output reaches in the routed netlist, or failing that, the '
        f'first that reaches their inputs. {count(forward)} cells were placed by their fan-out and '
        f'{count(len(traced) - forward)} by their fan-in.',
    ]
    unplaced = [name for name in cells if name not in traced]
    if unplaced:
        notes.append(f'{count(len(unplaced))} cells reach no register, macro pin or port either way and are counted '
                     f'as "{rest}" ({", ".join(sorted(unplaced)[:4])}).')
    if eco[0]:
        notes.append(f'The {count(eco[0])} cells named ``eco1_`` take {milliwatts(eco[1])} mW, counted above by '
                     f'function, and the clock buffer among them with the clock tree.')
    if macro_rows:
        notes.append(f'Macros are charged as the sign-off limits charge them. They add up to '
                     f'{milliwatts(sum(sum(row[2:]) for row in macro_rows))} mW, against '
                     f'{figures["macro_power_mw"]:.3f} mW in the sign-off macro figure. The SRAMs have no '
                     f'characterized power, so their rows and the total are estimates.')
    notes.append(f'The groups add up to {milliwatts(grand)} mW, against {milliwatts(signoff_total)} mW in sign-off, '
                 f'a difference of {1e6 * (grand - signoff_total):.3f} uW.')
    if unmatched:
        notes.append(f'{count(len(unmatched))} instances with power are not in the netlist '
                     f'({" ".join(unmatched[:4])}).')
    lines += [f'- {note}' for note in notes] + ['']

    # LEAKAGE BY THRESHOLD VOLTAGE
    rows = [[name, count(entry[0]), milliwatts(entry[1]), share(entry[1], columns[2])]
            for name, entry in sorted(by_threshold.items(), key=lambda item: -item[1][1])]
    rows += [[label.split(',')[0], count(number), milliwatts(leakage), share(leakage, columns[2])]
             for label, number, internal, switching, leakage, charge in macro_rows]
    rows.append(['Total', count(sum(entry[0] for entry in by_threshold.values()) + sum(row[1] for row in macro_rows)),
                 milliwatts(columns[2]), '100.0'])
    lines += heading('Leakage by threshold voltage', '-')
    lines += ['Cell names end in ``_L`` (LVT), ``_SL`` (SLVT) or ``_R`` (RVT). Fill, decap and tap cells are left out, '
              'since sign-off gives them no power.', '']
    lines += list_table(['Threshold voltage', 'Cells', 'Leakage (mW)', 'Share (%)'], rows)

    # CELLS BY ROLE
    routed_inverters = inverters_on_qn(netlist)
    synthesized_inverters = inverters_on_qn(Netlist(arguments.synth[0], macros)) if arguments.synth else set()
    scan_inverters = {name for name in routed_inverters | synthesized_inverters
                      if SYNTHESIZED.match(name) and netlist.masters.get(name, '').startswith('INV')}
    roles = collections.Counter(cell_role(name, master, macros.get(master), clock, scan_inverters, synthesized)
                                for name, master in components.items())
    routed = sum(roles[kind or role] for role, kind in LOGIC_ROLES)
    rows = []
    shown = set()
    for role, kind in LOGIC_ROLES:
        number = roles[kind or role]
        if number:
            rows.append(['' if role in shown else role, kind, count(number), share(number, routed)])
            shown.add(role)
    rows.append(['Routed logic cells', '', count(routed), '100.0'])
    apart = [kind for kind in APART_ROLES if roles[kind]]
    rows += [['Counted apart' if index == 0 else '', kind, count(roles[kind]), '']
             for index, kind in enumerate(apart)]
    rows.append(['DEF components', '', count(len(components)), ''])
    lines += heading('Cells by role', '-')
    lines += list_table(['Role', 'Kind', 'Cells', 'Share (%)'], rows)

    placed = figures.get('placed_cells')
    built = sorted({re.sub(r'\d+', 'N', name) for name, master in components.items()
                    if cell_role(name, master, macros.get(master), clock, scan_inverters, synthesized)
                    == 'gates built by the flow'})
    notes = [
        f'Routed logic cells are the COMPONENTS of the routed DEF less fill, decap, tap cells, row-end well taps, '
        f'macros and spare cells. They come to {count(routed)}, against '
        f'{count(placed) if placed else "no figure"} placed cells in the sign-off report.',
        'Clock buffers and gates are the cells of the clock walk above. Scan inverters are synthesized inverters '
        'whose input comes from a flip-flop\'s QN, directly or through buffers, '
        f'in the routed netlist ({count(len(scan_inverters & routed_inverters))}) or only in the synthesized one '
        f'({count(len(scan_inverters - routed_inverters))}, most of them now behind an inverting repair buffer). '
        + (f'{count(len(routed_inverters - scan_inverters))} repair inverters on a QN count as repair buffers. '
           if routed_inverters - scan_inverters else '')
        + f'Synthesized gates are named in {" or ".join(arguments.synth) or "no synthesized netlist"}.',
    ]
    if built:
        notes.append('Gates built by the flow are named ' + ', '.join(f'``{name}``' for name in built[:6])
                     + (' and the like.' if len(built) > 6 else '.'))
    lines += [f'- {note}' for note in notes] + ['']

    # HOLD CELLS BY END PIN
    holds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in netlist.masters:
        if name.startswith('hold'):
            entry = holds[hold_end(netlist, macros, clock, name)]
            master, internal, switching, leakage = power.get(name, ('', 0.0, 0.0, 0.0))
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
    hold_total = [sum(entry[column] for entry in holds.values()) for column in range(4)]

    def hold_row(label, entry):
        return [label, count(entry[0]), milliwatts(entry[1]), milliwatts(entry[2]), milliwatts(entry[3]),
                milliwatts(sum(entry[1:])), share(sum(entry[1:]), sum(hold_total[1:]))]

    rows = [hold_row(label, entry) for label, entry in sorted(holds.items(), key=lambda item: -item[1][0])]
    rows.append(hold_row('Total', hold_total))
    lines += heading('Hold cells by end pin', '-')
    lines += ['Each hold cell is followed through the buffers after it to the first pin that is not a buffer\'s. '
              'A hold cell on a scan link toggles with the previous flip-flop\'s output in functional mode too.', '']
    lines += list_table(['End pin', 'Cells', 'Internal (mW)', 'Switching (mW)', 'Leakage (mW)', 'Total (mW)',
                         'Share (%)'], rows)

    os.makedirs(os.path.dirname(arguments.out) or '.', exist_ok=True)
    with open(arguments.out, 'w') as out:
        out.write('\n'.join(lines).rstrip() + '\n')
    print(f'{arguments.out}: {milliwatts(grand)} mW in groups against {milliwatts(signoff_total)} mW in sign-off; '
          f'{count(routed)} routed logic cells; {count(hold_total[0])} hold cells')


if __name__ == '__main__':
    main()
