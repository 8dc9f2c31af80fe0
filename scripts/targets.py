#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import json
import os
import re
import statistics
import sys
import time

from check_floorplan import edge_of, read_lef

# LIMITS
SLVT_SHARE = 0.28
TILE_ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
TILE_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
TILE_TOP_LAYER = 'M6'
TOP_SIGNAL_LAYER = 'M7'
POWER_ONLY_LAYERS = ('M8', 'M9')
CHANNEL_WIDTH = 12.0
TILE_LATENCY = 38

# The top's tree balances each tile's registers against the top's own. The mean arrival at each tile's registers
# is held to the bar that sign-off puts on port registers within a level, 5% of the period or 30 ps, whichever is
# more, because both levels count their port budgets from their own mean arrival.
BALANCE_SHARE = 0.05
BALANCE_LEAST = 30.0

TILE_PIN_GROUPS = [
    ('hdr_in', ['hdr_in_*'], 'west'),
    ('hdr_out', ['hdr_out_*'], 'east'),
    ('prog', ['prog_*'], 'south'),
    ('lmap', ['lmap_*'], 'south'),
    ('qmap', ['qmap_*'], 'south'),
    ('scan', ['scan_*'], 'south'),
    ('clk', ['clk'], 'south'),
    ('rst_n', ['rst_n'], 'south'),
]

HEADER_IN = 'hdr_in_valid'
HEADER_OUT = 'hdr_out_valid'

LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9']
SUPPLY_USES = {'POWER', 'GROUND'}


# READERS
def read_vias(paths):
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^VIA (\S+)(.*?)^END \1', text, re.S | re.M):
            vias[match.group(1)] = set(re.findall(r'LAYER\s+(M\d+)\s*;', match.group(2)))
    return vias


def read_site_height(paths):
    for path in paths:
        match = re.search(r'^SITE \S+.*?SIZE\s+\S+\s+BY\s+(\S+)', open(path).read(), re.S | re.M)
        if match:
            return float(match.group(1))
    raise ValueError('no SITE in the LEF files')


def statements(lines):
    parts = []
    for line in lines:
        text = line.strip()
        if text.startswith('END '):
            return
        if text.startswith('- ') or parts:
            parts.append(text)
        if parts and text.endswith(';'):
            yield ' '.join(parts)
            parts = []


# A routed top runs to hundreds of megabytes, so the DEF is read line by line and only what the checks use is kept.
class Def:
    def __init__(self, path, vias):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        self.vias = dict(vias)
        with open(path) as lines:
            for line in lines:
                word = line.split(maxsplit=1)[0] if line.strip() else ''
                if word == 'UNITS':
                    self.units = float(line.split()[3])
                elif word == 'DIEAREA':
                    values = [float(v) / self.units for v in re.findall(r'-?\d+', line)]
                    self.die = [min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])]
                elif word == 'ROW':
                    self._row(line)
                elif word == 'VIAS':
                    for statement in statements(lines):
                        name = statement.split()[1]
                        self.vias[name] = set(re.findall(r'\b(M\d+)\b', statement))
                elif word == 'COMPONENTS':
                    for statement in statements(lines):
                        self._component(statement)
                elif word == 'PINS':
                    for statement in statements(lines):
                        self._pin(statement)
                elif word == 'NETS':
                    for statement in statements(lines):
                        self._net(statement, self.nets)
                elif word == 'SPECIALNETS':
                    for statement in statements(lines):
                        self._net(statement, self.special)
        if self.die is None:
            raise ValueError(f'{path} has no DIEAREA')

    def _row(self, line):
        match = re.match(r'ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)', line)
        x, y, count, step = float(match.group(1)), float(match.group(2)), int(match.group(3)), float(match.group(5))
        self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))

    def _component(self, statement):
        words = statement.split()
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)', statement)
        self.components[words[1]] = {
            'master': words[2],
            'x': float(place.group(1)) / self.units if place else None,
            'y': float(place.group(2)) / self.units if place else None,
            'orient': place.group(3) if place else None,
        }

    def _pin(self, statement):
        name = statement.split()[1]
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)', statement)
        use = re.search(r'\+ USE (\w+)', statement)
        self.pins[name] = {
            'layers': set(re.findall(r'\+ LAYER (M\d+)', statement)),
            'x': float(place.group(1)) / self.units if place else None,
            'y': float(place.group(2)) / self.units if place else None,
            'use': use.group(1) if use else 'SIGNAL',
        }

    def _net(self, statement, table):
        name = statement.split()[1]
        use = re.search(r'\+ USE (\w+)', statement)
        layers = set(re.findall(r'(?:ROUTED|NEW|FIXED|COVER|RECT|POLYGON) (M\d+)', statement))
        for via in set(re.findall(r'\) (\w+)', statement)):
            layers |= self.vias.get(via, set())
        table[name] = {'use': use.group(1) if use else 'SIGNAL', 'layers': layers}

    def core_area(self, row_height):
        if not self.rows:
            raise ValueError(f'{self.path} has no rows')
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[2] for row in self.rows)
        top = max(row[1] for row in self.rows) + row_height
        return (right - left) * (top - bottom)


def mtime(path):
    return time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))


def source_of(path):
    return f'{path} ({mtime(path)})'


# REPORT
class Report:
    def __init__(self):
        self.lines = []

    def add(self, name, measured, limit, ok, source):
        verdict = 'INFO' if ok is None else 'PASS' if ok else 'FAIL'
        self.lines.append((name, measured, limit, verdict, source))

    def unmeasured(self, name, limit, reason, source):
        self.lines.append((name, f'not measured: {reason}', limit, 'FAIL', source))

    def failed(self):
        return [line[0] for line in self.lines if line[3] == 'FAIL']

    def write(self, path):
        with open(path, 'w') as out:
            for line in self.lines:
                out.write('\t'.join(line) + '\n')
        widths = [max(len(line[column]) for line in self.lines) for column in range(3)]
        for line in self.lines:
            print(f'{line[0]:<{widths[0]}}  {line[3]:<4}  {line[1]:<{widths[1]}}  {line[2]:<{widths[2]}}  {line[4]}')


def measure(report, names, limit, source, action):
    # A fault in reading the inputs takes back what the check reported and fails each of its lines.
    done = len(report.lines)
    try:
        action()
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError, statistics.StatisticsError) as fault:
        del report.lines[done:]
        for name in names:
            report.unmeasured(name, limit, str(fault) or type(fault).__name__, source)


# VT MIX
def physical_only(macro):
    # Fill, decap, taps and end caps, and any cell without a signal pin
    if macro['class'].startswith(('CORE SPACER', 'CORE WELLTAP', 'ENDCAP', 'CORE ENDCAP', 'CORE ANTENNACELL')):
        return True
    return not [pin for pin in macro['pins'] if pin not in ('VDD', 'VSS')]


def check_slvt(report, level, design, macros, source):
    logic = slvt_logic = physical = slvt_physical = 0
    for component in design.components.values():
        macro = macros.get(component['master'])
        if macro and macro['class'].startswith(('BLOCK', 'PAD', 'RING')):
            continue
        slvt = component['master'].endswith('_SL')
        if macro and physical_only(macro):
            physical += 1
            slvt_physical += slvt
        else:
            logic += 1
            slvt_logic += slvt
    unknown = sorted({c['master'] for c in design.components.values() if c['master'] not in macros})
    note = f'; {len(unknown)} masters without LEF, counted as logic' if unknown else ''
    limit = f'at most {100 * SLVT_SHARE:.0f}%'
    share = slvt_logic / logic
    report.add(f'{level}.slvt_cells', f'{100 * share:.1f}% ({slvt_logic} of {logic} logic cells; '
               f'fill, decap and taps left out{note})', limit, share <= SLVT_SHARE, source)
    everything = logic + physical
    share = (slvt_logic + slvt_physical) / everything
    report.add(f'{level}.slvt_all_instances', f'{100 * share:.1f}% ({slvt_logic + slvt_physical} of {everything} '
               f'instances; {physical} fill, decap and tap cells counted)', limit, share <= SLVT_SHARE, source)


# LOGIC CELLS
def check_logic_cells(report, design, macros, limit):
    logic = spares = 0
    for name, component in design.components.items():
        macro = macros.get(component['master'])
        if macro and (macro['class'].startswith(('BLOCK', 'PAD', 'RING')) or physical_only(macro)):
            continue
        if name.startswith('spare_'):
            spares += 1
        else:
            logic += 1
    report.add('top.logic_cells', f'{logic} routed logic cells, {spares} spare cells apart (tiles, SRAMs, fill, '
               f'decap and taps left out)', f'at most {limit}', logic <= limit, source_of(design.path))


# TILE OUTLINE
ASPECT_LIMIT = f'{TILE_ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%'
UTILIZATION_LIMIT = f'{100 * TILE_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} point'


def check_aspect(report, design):
    lx, ly, ux, uy = design.die
    aspect = (uy - ly) / (ux - lx)
    report.add('tile.aspect', f'{aspect:.3f} (die {ux - lx:.3f} x {uy - ly:.3f} um, height over width)', ASPECT_LIMIT,
               abs(aspect / TILE_ASPECT - 1) <= ASPECT_TOLERANCE, source_of(design.path))


def check_utilization(report, name, design, macros, row_height, judged):
    area = 0.0
    for component in design.components.values():
        macro = macros[component['master']]
        if not macro['class'].startswith('BLOCK') and not physical_only(macro):
            area += macro['width'] * macro['height']
    core = design.core_area(row_height)
    share = area / core
    measured = f'{100 * share:.1f}% ({area:.1f} um2 of logic cells in a core of {core:.1f} um2)'
    if judged:
        report.add(name, measured, UTILIZATION_LIMIT, abs(share - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   source_of(design.path))
    else:
        report.add(name, measured, 'none set', None, source_of(design.path))


# TILE PINS
def check_pins(report, design):
    signal = {name: pin for name, pin in design.pins.items() if pin['use'] not in SUPPLY_USES}
    grouped = set()
    for group, patterns, side in TILE_PIN_GROUPS:
        members = {name: pin for name, pin in signal.items()
                   if any(fnmatch.fnmatch(name.split('[')[0], pattern) for pattern in patterns)}
        grouped |= set(members)
        sides = collections.Counter(edge_of(pin, design.die) if pin['x'] is not None else 'unplaced'
                                    for pin in members.values())
        stray = sorted(name for name, pin in members.items()
                       if pin['x'] is None or edge_of(pin, design.die) != side)
        detail = ', '.join(f'{count} {where}' for where, count in sorted(sides.items())) or 'no pins'
        if stray:
            detail += f'; {" ".join(stray[:3])}'
        report.add(f'tile.pins.{group}', detail, f'every pin on the {side} edge',
                   bool(members) and not stray, source_of(design.path))
    loose = sorted(set(signal) - grouped)
    report.add('tile.pins.unassigned', f'{len(loose)} signal pins in no port group {" ".join(loose[:3])}'.strip(),
               'none', not loose, source_of(design.path))


# ROUTING LAYERS
def layers_above(layers, top):
    return sorted((layer for layer in layers if LAYERS.index(layer) > LAYERS.index(top)), key=LAYERS.index)


def span(layers):
    ordered = sorted(layers, key=LAYERS.index)
    return f'{ordered[0]} to {ordered[-1]}' if ordered else 'none'


def signal_wiring(design):
    found = {name: net['layers'] for name, net in design.nets.items() if net['use'] not in SUPPLY_USES}
    found.update({name: net['layers'] for name, net in design.special.items() if net['use'] not in SUPPLY_USES})
    found.update({f'PIN {name}': pin['layers'] for name, pin in design.pins.items() if pin['use'] not in SUPPLY_USES})
    return found


def supply_wiring(design):
    found = {name: net['layers'] for name, net in design.special.items() if net['use'] in SUPPLY_USES}
    found.update({name: net['layers'] for name, net in design.nets.items() if net['use'] in SUPPLY_USES})
    found.update({f'PIN {name}': pin['layers'] for name, pin in design.pins.items() if pin['use'] in SUPPLY_USES})
    return found


def check_tile_layers(report, design):
    for name, wiring in (('tile.signal_layers', signal_wiring(design)), ('tile.grid_layers', supply_wiring(design))):
        used = set().union(*wiring.values()) if wiring else set()
        high = {net for net, layers in wiring.items() if layers_above(layers, TILE_TOP_LAYER)}
        detail = f'{span(used)} over {len(wiring)} nets and pins'
        if high:
            detail += f'; {len(high)} above {TILE_TOP_LAYER} ({" ".join(sorted(high)[:3])})'
        report.add(name, detail, f'M1 to {TILE_TOP_LAYER}', bool(used) and not high, source_of(design.path))


def check_top_layers(report, design):
    wiring = signal_wiring(design)
    used = set().union(*wiring.values()) if wiring else set()
    high = {net for net, layers in wiring.items() if layers_above(layers, TOP_SIGNAL_LAYER)}
    counts = collections.Counter(layer for layers in wiring.values() for layer in layers)
    detail = f'{span(used)}; nets and pins on {TOP_SIGNAL_LAYER}: {counts[TOP_SIGNAL_LAYER]}'
    if high:
        detail += f'; {len(high)} above {TOP_SIGNAL_LAYER} ({" ".join(sorted(high)[:3])})'
    report.add('top.signal_layers', detail, f'M1 to {TOP_SIGNAL_LAYER}', bool(used) and not high,
               source_of(design.path))


def check_power_layers(report, design):
    wiring = signal_wiring(design)
    signals = sorted(net for net, layers in wiring.items() if layers & set(POWER_ONLY_LAYERS))
    supply = sorted(net for net, layers in supply_wiring(design).items() if layers & set(POWER_ONLY_LAYERS))
    detail = f'{" ".join(supply) or "nothing"} on {" and ".join(POWER_ONLY_LAYERS)}'
    if signals:
        detail += f'; {len(signals)} signal nets or pins ({" ".join(signals[:3])})'
    report.add('top.power_only_' + '_'.join(POWER_ONLY_LAYERS), detail, 'supply alone', not signals,
               source_of(design.path))


# CHANNELS
def check_channels(report, design, macros, tile_master):
    tile = macros[tile_master]
    boxes = []
    for name, component in design.components.items():
        if component['master'] != tile_master or component['x'] is None:
            continue
        turned = component['orient'] in ('E', 'W', 'FE', 'FW')
        width, height = (tile['height'], tile['width']) if turned else (tile['width'], tile['height'])
        boxes.append((name, component['x'], component['y'], component['x'] + width, component['y'] + height))
    if len(boxes) < 2:
        raise ValueError(f'{len(boxes)} placed instances of {tile_master}')

    # A neighbour is the nearest tile that overlaps in the other direction: above it for a channel along x,
    # to its right for one along y.
    gaps = []
    for name, lx, ly, ux, uy in boxes:
        above = [(other[2] - uy, other[0]) for other in boxes
                 if other[0] != name and other[2] >= ly and min(ux, other[3]) - max(lx, other[1]) > 0]
        right = [(other[1] - ux, other[0]) for other in boxes
                 if other[0] != name and other[1] >= lx and min(uy, other[4]) - max(ly, other[2]) > 0]
        for found in (above, right):
            if found:
                gap, other = min(found)
                gaps.append((gap, name, other))
    if not gaps:
        raise ValueError('no two tiles face each other')
    widest = max(gaps)
    narrowest = min(gaps)
    detail = (f'widest {widest[0]:.3f} um ({widest[1]} to {widest[2]}), narrowest {narrowest[0]:.3f} um, '
              f'{len(gaps)} channels among {len(boxes)} tiles')
    report.add('top.channel_between_tiles', detail, f'at most {CHANNEL_WIDTH:g} um, no overlap',
               widest[0] <= CHANNEL_WIDTH + 1e-6 and narrowest[0] >= 0, source_of(design.path))

    # The channel below the column carries the lowest tile's south-edge wires like the others, at the same width.
    lowest = min(boxes, key=lambda box: box[2])
    below = lowest[2] - design.die[1]
    report.add('top.channel_below_tiles', f'{below:.3f} um under {lowest[0]}', f'at most {CHANNEL_WIDTH:g} um',
               0 <= below <= CHANNEL_WIDTH + 1e-6, source_of(design.path))


# CLOCKS
def read_clocks(path):
    clocks = {}
    registers = collections.defaultdict(dict)
    macros = collections.defaultdict(dict)
    origin = path
    with open(path) as rows:
        for row in rows:
            words = row.rstrip('\n').split('\t')
            if words[0] == 'source':
                corner, database, parasitics = words[1:4]
                stamp = f' ({mtime(database)})' if os.path.exists(database) else ''
                origin = f'{corner} timing of {database}{stamp}' + (f' with {parasitics}' if parasitics != '-' else '')
            elif words[0] == 'clock':
                clocks[words[1]] = {'period': float(words[2]), 'sources': words[3].split()}
            elif words[0] == 'register':
                registers[words[1]][words[2]] = (float(words[3]) + float(words[4])) / 2  # midway, ps
            elif words[0] == 'macro':
                macros[words[1]][words[3]] = (words[2], (float(words[4]) + float(words[5])) / 2)
    if not clocks:
        raise ValueError(f'{path} names no clock')
    return clocks, registers, macros, origin


def spread(values):
    return statistics.mean(values), min(values), max(values)


def check_level_clocks(report, level, clocks, registers, source):
    for clock in sorted(clocks):
        arrivals = registers.get(clock, {})
        if not arrivals:
            for kind in ('insertion', 'skew'):
                report.unmeasured(f'{level}.clock_{kind}.{clock}', 'none set', 'no register takes this clock', source)
            continue
        mean, first, last = spread(arrivals.values())
        report.add(f'{level}.clock_insertion.{clock}', f'mean {mean:.1f} ps, {first:.1f} to {last:.1f} ps at '
                   f'{len(arrivals)} registers', 'none set', None, source)
        report.add(f'{level}.clock_skew.{clock}', f'{last - first:.1f} ps', 'none set', None, source)


def check_balance(report, top, tile, tile_master):
    clocks, registers, macros, origin = top
    tile_clocks, tile_registers, _, tile_origin = tile
    source = f'{origin}; {tile_origin}'
    inner = {port: name for name, clock in tile_clocks.items() for port in clock['sources']}
    judged = False
    for clock in sorted(clocks):
        pins = {pin: arrival for pin, (master, arrival) in macros.get(clock, {}).items() if master == tile_master}
        if not pins:
            continue
        judged = True
        own = registers[clock]
        top_mean = statistics.mean(own.values())
        bar = max(BALANCE_SHARE * clocks[clock]['period'], BALANCE_LEAST)
        offsets = []
        flat = list(own.values())
        for pin, arrival in sorted(pins.items()):
            instance, _, port = pin.rpartition('/')
            latencies = tile_registers[inner[port]].values()
            offsets.append((statistics.mean(latencies) + arrival - top_mean, instance))
            flat += [arrival + latency for latency in latencies]
        worst = max(offsets, key=lambda offset: abs(offset[0]))
        over = sum(abs(offset) > bar for offset, _ in offsets)
        detail = (f'{worst[1]} {worst[0]:+.1f} ps from the mean of the top registers ({top_mean:.1f} ps); '
                  f'{over} of {len(offsets)} tiles over; '
                  f'tiles from {min(offsets)[0]:+.1f} to {max(offsets)[0]:+.1f} ps')
        report.add(f'top.clock_balance.{clock}', detail, f'within {bar:.0f} ps', over == 0, source)
        report.add(f'top.clock_flat_skew.{clock}', f'{max(flat) - min(flat):.1f} ps over {len(flat)} registers, '
                   f'the tiles\' own included', 'none set', None, source)
    if not judged:
        raise ValueError(f'no clock reaches an instance of {tile_master}')


# LATENCY
def check_latency(report, label, path):
    latencies = collections.Counter()
    tiles = set()
    unmatched = []
    pending = []
    end = None
    bench = 'no verdict'
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if line.startswith('BENCH '):
                bench = line.strip()
            if words[:1] != ['TARGETS']:
                continue
            if words[1] == 'latency':
                latencies[int(words[-1])] += 1
                tiles.add(words[2])
            elif words[1] == 'unmatched':
                unmatched.append(words[2])
            elif words[1] == 'pending':
                pending.append((words[2], int(words[-1])))
            elif words[1] == 'end':
                end = int(words[-1])
    if end is None:
        raise ValueError(f'the run did not finish ({bench})')
    if not latencies:
        raise ValueError('no header left a tile')

    # A header still inside a tile when the run ends is lost only once the limit has passed.
    lost = [(tile, entered) for tile, entered in pending if end - entered > TILE_LATENCY]
    values = ', '.join(f'{cycles} cycles x {count}' for cycles, count in sorted(latencies.items()))
    detail = f'{values} over {sum(latencies.values())} headers on {len(tiles)} tiles'
    if unmatched or lost:
        detail += f'; {len(unmatched)} outputs without a header, {len(lost)} headers lost'
    ok = len(latencies) == 1 and max(latencies) <= TILE_LATENCY and not unmatched and not lost
    report.add(f'tile.latency.{label}', f'{detail} ({bench})', f'one value, at most {TILE_LATENCY} cycles', ok,
               f'simulation +test={label} ({path})')


# LATENCY PROBE
def write_probe(arguments):
    design = json.load(open(arguments.design))
    tile = json.load(open(arguments.tile_design))['top']
    top = design['top']
    bench = design['bench']['top']
    clock = design['clocks'][0]['port']

    def instances(module, files):
        found = []
        for path in files:
            text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
            found += re.findall(rf'^\s*{module}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(', text, re.M)
        return found

    duts = instances(top, design['bench']['files'])
    tiles = instances(tile, design['files'])
    if len(duts) != 1 or not tiles:
        sys.exit(f'found {len(duts)} instances of {top} in the testbench and {len(tiles)} of {tile} in the RTL')
    root = f'bench.{duts[0]}'

    lines = [
        'module targets_latency;',
        f'  {bench} bench ();',
        '',
        '  int cycle = 0;',
        f'  int entered [{len(tiles)}][$];',
        '',
        '  task automatic leave(input int tile, input string name);',
        '    int first;',
        '    if (entered[tile].size() == 0) begin',
        '      $display("TARGETS unmatched %s cycle %0d", name, cycle);',
        '    end else begin',
        '      first = entered[tile].pop_front();',
        '      $display("TARGETS latency %s in %0d out %0d cycles %0d", name, first, cycle, cycle - first);',
        '    end',
        '  endtask',
        '',
        f'  always @(posedge {root}.{clock}) begin',
    ]
    for index, name in enumerate(tiles):
        lines += [
            f'    if ({root}.{name}.{HEADER_IN} === 1\'b1) entered[{index}].push_back(cycle);',
            f'    if ({root}.{name}.{HEADER_OUT} === 1\'b1) leave({index}, "{name}");',
        ]
    lines += [
        '    cycle++;',
        '  end',
        '',
        '  final begin',
    ]
    for index, name in enumerate(tiles):
        lines += [
            f'    for (int i = 0; i < entered[{index}].size(); i++)',
            f'      $display("TARGETS pending {name} in %0d", entered[{index}][i]);',
        ]
    lines += [
        '    $display("TARGETS end cycle %0d", cycle);',
        '  end',
        'endmodule',
    ]
    os.makedirs(os.path.dirname(arguments.out) or '.', exist_ok=True)
    with open(arguments.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print(f'{arguments.out}: {len(tiles)} instances of {tile} in {top}, testbench {bench}')


# MAIN
def run_report(arguments):
    report = Report()
    macros = read_lef(arguments.lef)
    vias = read_vias(arguments.lef)
    designs = {}

    def design(path):
        if path not in designs:
            designs[path] = Def(path, vias)
        return designs[path]

    # A tile LEF that is missing or can't be read fails every line that needs the tile's outline: the top's cell
    # counts, its channels and the clock balance.
    tile_master = None
    tile_fault = 'no tile LEF'
    if arguments.tile_lef:
        try:
            tile_macros = read_lef([arguments.tile_lef])
            macros.update(tile_macros)
            tile_master = next(iter(tile_macros), None)
        except (OSError, ValueError) as fault:
            tile_fault = f'tile LEF: {fault}'

    def needs_tile(action):
        def checked():
            if arguments.tile_lef and tile_master is None:
                raise ValueError(tile_fault)
            action()
        return checked

    for level, path in (('tile', arguments.tile_def), ('top', arguments.top_def)):
        action = lambda: check_slvt(report, level, design(path), macros, source_of(path))
        measure(report, [f'{level}.slvt_cells', f'{level}.slvt_all_instances'], f'at most {100 * SLVT_SHARE:.0f}%',
                path, needs_tile(action) if level == 'top' else action)
    if arguments.max_top_logic_cells is not None:
        limit = arguments.max_top_logic_cells
        measure(report, ['top.logic_cells'], f'at most {limit}', arguments.top_def,
                needs_tile(lambda: check_logic_cells(report, design(arguments.top_def), macros, limit)))
    measure(report, ['tile.aspect'], ASPECT_LIMIT, arguments.tile_def,
            lambda: check_aspect(report, design(arguments.tile_def)))
    for name, path, judged in (('tile.utilization_floorplan', arguments.floorplan_def, True),
                               ('tile.utilization_final', arguments.tile_def, False)):
        measure(report, [name], UTILIZATION_LIMIT if judged else 'none set', path,
                lambda: check_utilization(report, name, design(path), macros, read_site_height(arguments.lef), judged))
    measure(report, [f'tile.pins.{group[0]}' for group in TILE_PIN_GROUPS] + ['tile.pins.unassigned'],
            'by port group', arguments.tile_def, lambda: check_pins(report, design(arguments.tile_def)))
    measure(report, ['tile.signal_layers', 'tile.grid_layers'], f'M1 to {TILE_TOP_LAYER}', arguments.tile_def,
            lambda: check_tile_layers(report, design(arguments.tile_def)))
    measure(report, ['top.signal_layers'], f'M1 to {TOP_SIGNAL_LAYER}', arguments.top_def,
            lambda: check_top_layers(report, design(arguments.top_def)))
    measure(report, ['top.power_only_' + '_'.join(POWER_ONLY_LAYERS)], 'supply alone', arguments.top_def,
            lambda: check_power_layers(report, design(arguments.top_def)))

    def channels():
        if tile_master is None:
            raise ValueError(tile_fault)
        check_channels(report, design(arguments.top_def), macros, tile_master)

    measure(report, ['top.channel_between_tiles', 'top.channel_below_tiles'], f'at most {CHANNEL_WIDTH:g} um',
            arguments.top_def, channels)

    clock_data = {}

    def clocks(level, path):
        clock_data[level] = read_clocks(path)
        check_level_clocks(report, level, clock_data[level][0], clock_data[level][1], clock_data[level][3])

    measure(report, ['tile.clock_insertion', 'tile.clock_skew'], 'none set', arguments.tile_clocks,
            lambda: clocks('tile', arguments.tile_clocks))
    measure(report, ['top.clock_insertion', 'top.clock_skew'], 'none set', arguments.top_clocks,
            lambda: clocks('top', arguments.top_clocks))

    def balance():
        if 'tile' not in clock_data or 'top' not in clock_data:
            raise ValueError('a level was not timed')
        if tile_master is None:
            raise ValueError(tile_fault)
        check_balance(report, clock_data['top'], clock_data['tile'], tile_master)

    measure(report, ['top.clock_balance'], f'within {BALANCE_LEAST:g} ps or {100 * BALANCE_SHARE:g}% of the period',
            f'{arguments.top_clocks}; {arguments.tile_clocks}', balance)

    for run in arguments.latency:
        label, _, path = run.partition('=')
        measure(report, [f'tile.latency.{label}'], f'one value, at most {TILE_LATENCY} cycles', path,
                lambda: check_latency(report, label, path))

    os.makedirs(os.path.dirname(arguments.out) or '.', exist_ok=True)
    report.write(arguments.out)
    failed = report.failed()
    # The result line names each failed line with its figure and bar, so that a step's verdict shows the miss.
    misses = '; '.join(f'{line[0]} {line[1]} ({line[2]})' for line in report.lines if line[3] == 'FAIL')
    print(f'{arguments.out}: {len(report.lines)} lines, {len(failed)} failed' + (f': {misses}' if misses else ''))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    probe = commands.add_parser('probe')
    probe.add_argument('--design', required=True)
    probe.add_argument('--tile-design', required=True)
    probe.add_argument('--out', required=True)
    probe.set_defaults(action=write_probe)

    check = commands.add_parser('report')
    check.add_argument('--lef', action='append', required=True)
    check.add_argument('--tile-lef')
    check.add_argument('--floorplan-def', required=True)
    check.add_argument('--tile-def', required=True)
    check.add_argument('--top-def', required=True)
    check.add_argument('--tile-clocks', required=True)
    check.add_argument('--top-clocks', required=True)
    check.add_argument('--latency', action='append', default=[], metavar='RUN=LOG')
    check.add_argument('--max-top-logic-cells', type=int, metavar='N')
    check.add_argument('--out', required=True)
    check.set_defaults(action=run_report)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == '__main__':
    main()
