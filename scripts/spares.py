#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r'^spare_(\d+)_(\w+)$')
TIE = re.compile(r'^TIE(LO|HI)')
FLOP = re.compile(r'^(DFF|SDF)')
SCAN_PINS = ('SI', 'SE')
CLOCK_PINS = ('CLK', 'CLKN')


# READERS
def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            body = match.group(2)
            size = re.search(r'SIZE\s+(\S+)\s+BY\s+(\S+)', body)
            pins = {}
            for pin in re.finditer(r'^\s*PIN (\S+)(.*?)^\s*END \1', body, re.S | re.M):
                direction = re.search(r'DIRECTION\s+(\w+)', pin.group(2))
                use = re.search(r'USE\s+(\w+)', pin.group(2))
                pins[pin.group(1)] = {
                    'direction': direction.group(1) if direction else 'INPUT',
                    'use': use.group(1) if use else 'SIGNAL',
                }
            macros[match.group(1)] = {
                'width': float(size.group(1)) if size else 0.0,
                'height': float(size.group(2)) if size else 0.0,
                'pins': pins,
            }
    return macros


def statements(text, section):
    match = re.search(rf'^{section}\s+\d+\s*;(.*?)^END {section}', text, re.S | re.M)
    if not match:
        return []
    return [' '.join(s.split()) for s in match.group(1).split(';') if s.strip().startswith('-')]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))

    components = {}
    for statement in statements(text, 'COMPONENTS'):
        words = statement.split()
        place = re.search(r'\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)', statement)
        components[words[1]] = {
            'master': words[2],
            'x': float(place.group(1)) / units if place else None,
            'y': float(place.group(2)) / units if place else None,
        }

    net_of = {}
    pins_on = {}
    for statement in statements(text, 'NETS'):
        name = statement.split()[1]
        pins = re.findall(r'\( (\S+) (\S+) \)', statement.split(' + ')[0])
        pins_on[name] = pins
        for instance, pin in pins:
            net_of[(instance, pin)] = name

    chained = set()
    for statement in statements(text, 'SCANCHAINS'):
        chained.update(word for word in statement.split() if SPARE.match(word))

    return {'components': components, 'net_of': net_of, 'pins_on': pins_on, 'chained': chained}


def read_power(path):
    with open(path, newline='') as handle:
        return list(csv.DictReader(handle, delimiter='\t'))


# GROUPS
def find_groups(design):
    groups = defaultdict(dict)
    for name, component in design['components'].items():
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
    return dict(sorted(groups.items()))


def short(master):
    return re.sub(r'_ASAP7_75t_\w+$', '', master)


def group_table(design, macros, groups):
    components = design['components']
    lines = [
        '.. list-table::',
        '   :header-rows: 1',
        '',
        '   * - Group',
        '     - x (um)',
        '     - y (um)',
        '     - Cells',
    ]
    for group, members in groups.items():
        boxes = []
        for name in members.values():
            component = components[name]
            if component['x'] is None:
                continue
            size = macros.get(component['master'], {'width': 0.0, 'height': 0.0})
            boxes.append((component['x'], component['y'],
                          component['x'] + size['width'], component['y'] + size['height']))
        if boxes:
            x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
            y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
            place = (f'{x:.2f}', f'{y:.2f}')
        else:
            place = ('unplaced', 'unplaced')
        kinds = Counter(short(components[name]['master']) for name in members.values())
        cells = ', '.join(f'{count} {master}' if count > 1 else master for master, count in sorted(kinds.items()))
        lines += [f'   * - {group}', f'     - {place[0]}', f'     - {place[1]}', f'     - {cells}']
    return '\n'.join(lines) + '\n'


# CHECKS
def check_connections(design, macros, groups):
    components = design['components']
    net_of = design['net_of']
    pins_on = design['pins_on']
    spares = {name for members in groups.values() for name in members.values()}
    failures = []

    def is_tie_output(instance, pin):
        component = components.get(instance)
        if component is None or not TIE.match(component['master']):
            return False
        return macros.get(component['master'], {}).get('pins', {}).get(pin, {}).get('direction') == 'OUTPUT'

    def driven_by(net):
        drivers = []
        for instance, pin in pins_on.get(net, []):
            if instance == 'PIN':
                drivers.append(f'port {pin}')
                continue
            master = components.get(instance, {}).get('master')
            if macros.get(master, {}).get('pins', {}).get(pin, {}).get('direction') == 'OUTPUT':
                drivers.append(f'{instance}/{pin} ({short(master)})')
        return ', '.join(drivers) if drivers else 'nothing'

    def tie_driver(net):
        drivers = [(instance, pin) for instance, pin in pins_on.get(net, []) if is_tie_output(instance, pin)]
        return drivers[0] if len(drivers) == 1 else None

    for group, members in groups.items():
        if 'tie' not in members:
            failures.append(('tie', f'group {group} has no tie cell spare_{group}_tie'))
        elif not TIE.match(components[members['tie']]['master']):
            failures.append(('tie', f'{members["tie"]} is a {components[members["tie"]]["master"]}, not a tie cell'))

        for kind, name in members.items():
            master = components[name]['master']
            if master not in macros:
                failures.append(('lef', f'{name}: no LEF for {master}'))
                continue
            if components[name]['x'] is None:
                failures.append(('placement', f'{name} is not placed'))
            for pin, facts in macros[master]['pins'].items():
                if facts['use'] in ('POWER', 'GROUND'):
                    continue
                net = net_of.get((name, pin))

                # TIE NETS
                # A spare's tie net may reach other spares only, so that using one spare never disturbs the design.
                if kind == 'tie':
                    if net is None:
                        failures.append(('tie', f'{name}/{pin} drives no net'))
                        continue
                    if not net.startswith(f'spare_{group}_'):
                        failures.append(('names', f'{name}/{pin} drives net {net}, not spare_{group}_*'))
                    others = [f'{i}/{p}' for i, p in pins_on[net] if i != name and i not in spares]
                    if others:
                        failures.append(('tie', f'net {net} of {name} also reaches {", ".join(others[:4])}'))
                    continue

                # OUTPUTS
                if facts['direction'] == 'OUTPUT':
                    if net is not None and len(pins_on[net]) > 1:
                        loads = [f'{i}/{p}' for i, p in pins_on[net] if (i, p) != (name, pin)]
                        failures.append(('output', f'{name}/{pin} is not open: net {net} reaches {", ".join(loads[:4])}'))
                    continue

                # INPUTS
                if net is None:
                    failures.append(('input', f'{name}/{pin} floats'))
                    continue
                driver = tie_driver(net)
                if driver is None:
                    kind_of_pin = 'clock' if FLOP.match(master) and pin in CLOCK_PINS else 'input'
                    failures.append((kind_of_pin, f'{name}/{pin} is on net {net}, driven by {driven_by(net)}, '
                                                  'not by a tie cell'))
                    continue
                if pin in SCAN_PINS:
                    failures.append(('scan', f'{name} has scan pin {pin}; a spare must not be a scan flip-flop'))

                # FLIP-FLOP CLOCKS
                if FLOP.match(master) and pin in CLOCK_PINS:
                    others = [f'{i}/{p}' for i, p in pins_on[net] if (i, p) != driver and i not in spares]
                    if others:
                        failures.append(('clock', f'{name}/{pin} shares net {net} with {", ".join(others[:4])}'))
                    if driver[0] != members.get('tie'):
                        failures.append(('clock', f'{name}/{pin} is tied by {driver[0]}, not by its own group'))

        chained = sorted(set(members.values()) & design['chained'])
        if chained:
            failures.append(('scan', f'{", ".join(chained)} in a scan chain'))
    return failures


def check_power(rows, groups):
    spares = {name for members in groups.values() for name in members.values()}
    failures = []
    found = set()
    for row in rows:
        instance = row['instance']
        name = instance.rsplit('/', 1)[-1]
        if name not in spares:
            continue
        found.add(name)
        internal = float(row['internal_w'])
        switching = float(row['switching_w'])
        if internal != 0.0 or switching != 0.0:
            failures.append(('power', f'{instance} draws {internal:.3g} W internal and {switching:.3g} W switching power'))
    missing = sorted(spares - found)
    if missing:
        failures.append(('power', f'{len(missing)} spares are not in the power table, such as {", ".join(missing[:3])}'))
    return failures


def main():
    parser = argparse.ArgumentParser(description='Lists the spare cell groups of a placed or routed DEF and checks '
                                     'that they are tied, open and unclocked.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True, help='cell LEF, may be repeated')
    parser.add_argument('--power', help='per-instance power table (instances.tsv)')
    parser.add_argument('--table', help='write the groups as a reStructuredText table to this file')
    parser.add_argument('--min-groups', type=int, default=1)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    groups = find_groups(design)
    table = group_table(design, macros, groups)
    if args.table:
        with open(args.table, 'w') as handle:
            handle.write(f'.. Generated by scripts/spares.py from {args.def_file}; not edited by hand.\n\n')
            handle.write(table)
    else:
        print(table)

    failures = []
    if len(groups) < args.min_groups:
        failures.append(('groups', f'{len(groups)} spare groups, fewer than {args.min_groups}'))
    failures += check_connections(design, macros, groups)
    if args.power:
        failures += check_power(read_power(args.power), groups)

    cells = sum(len(members) for members in groups.values())
    for kind, text in failures:
        print(f'FAIL {kind}: {text}')
    if failures:
        print(f'SPARES FAIL: {len(failures)} faults in {len(groups)} groups of {cells} cells')
        return 1
    print(f'SPARES PASS: {len(groups)} groups of {cells} cells, tied, open and off the clock'
          + (' and drawing leakage only' if args.power else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
