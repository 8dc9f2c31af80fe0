#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9']

# TARGETS
# A port that no rule names fails.
TARGETS = {
    'tile': {
        'aspect': 1.2,
        'utilization': 0.56,
        'max_placed_utilization': 0.70,
        'top_layer': 'M6',
        'pins': [
            (['hdr_in_*'], 'west', {'M4', 'M6'}),
            (['hdr_out_*'], 'east', {'M4', 'M6'}),
            (['prog_*', 'lmap_*', 'qmap_*', 'scan_*', 'clk', 'rst_n'], 'south', {'M5'}),
        ],
        'straight_buses': [('hdr_in_data', 'hdr_out_data')],
        'macros': [],
        'chains': [0, 1, 2, 3],
    },
    'top': {
        'aspect': None,
        'utilization': None,
        'max_placed_utilization': 0.80,
        'top_layer': 'M7',
        'pins': [
            (['hdr_in_*', 'clk', 'rst_n', 'axi_rst_n', 's_axi_*', 'axi_phase'], 'west', {'M4', 'M6'}),
            (['hdr_out_*'], 'east', {'M4', 'M6'}),
            (['scan_*'], 'south', {'M5', 'M7'}),
        ],
        'straight_buses': [],
        'macros': [('hed_tile', {'N'}), ('fakeram7_*', {'FN'})],
        'chains': [32, 33, 34, 35],
    },
}


# READERS
def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            body = match.group(2)
            size = re.search(r'SIZE\s+(\S+)\s+BY\s+(\S+)', body)
            kind = re.search(r'CLASS\s+([^;]+);', body)
            pins = dict(re.findall(r'PIN\s+(\S+).*?DIRECTION\s+(\w+)', body, re.S))
            macros[match.group(1)] = {
                'width': float(size.group(1)),
                'height': float(size.group(2)),
                'class': ' '.join(kind.group(1).split()) if kind else 'CORE',
                'pins': pins,
            }
    return macros


def sections(text):
    found = {}
    for match in re.finditer(r'^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1', text, re.S | re.M):
        statements = [' '.join(s.split()) for s in match.group(2).split(';')]
        found[match.group(1)] = [s for s in statements if s.startswith('- ')]
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)', text).groups()]

    rows = []
    for match in re.finditer(r'^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)', text, re.M):
        x, y, count, step = float(match.group(2)), float(match.group(3)), int(match.group(4)), float(match.group(6))
        rows.append((x / units, y / units, (x + count * step) / units))
    parts = sections(text)

    components = {}
    for statement in parts.get('COMPONENTS', []):
        words = statement.split()
        place = re.search(r'\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)', statement)
        components[words[1]] = {
            'master': words[2],
            'x': float(place.group(1)) / units if place else None,
            'y': float(place.group(2)) / units if place else None,
            'orient': place.group(3) if place else None,
        }

    pins = {}
    for statement in parts.get('PINS', []):
        name = statement.split()[1]
        layer = re.search(r'\+ LAYER (\S+)', statement)
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)', statement)
        pins[name] = {
            'layer': layer.group(1) if layer else None,
            'x': float(place.group(1)) / units if place else None,
            'y': float(place.group(2)) / units if place else None,
            'special': '+ SPECIAL' in statement,
        }

    nets = {}
    wire_layers = set()
    for statement in parts.get('NETS', []):
        name = statement.split()[1]
        nets[name] = re.findall(r'\( (\S+) (\S+) \)', statement.split(' + ')[0])
        wire_layers.update(re.findall(r'(?:ROUTED|NEW) (M\d+)', statement))
    supply_layers = set()
    for statement in parts.get('SPECIALNETS', []):
        supply_layers.update(re.findall(r'(?:ROUTED|NEW) (M\d+)', statement))

    return {'die': die, 'rows': rows, 'components': components, 'pins': pins, 'nets': nets,
            'wire_layers': wire_layers, 'supply_layers': supply_layers}


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, kind, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {kind} {detail}")
        self.failed += not ok


def check_outline(design, macros, target, settings, report):
    lx, ly, ux, uy = design['die']
    aspect = (uy - ly) / (ux - lx)
    if target['aspect'] is not None:
        ok = abs(aspect / target['aspect'] - 1) <= 0.01 and settings.aspect == target['aspect']
        report.result('aspect', ok, f'die {ux - lx:.3f} x {uy - ly:.3f} um, height over width {aspect:.3f} '
                      f'(setting {settings.aspect}, target {target["aspect"]})')

    rows = design['rows']
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for component in design['components'].values():
        macro = macros.get(component['master'])
        if macro and macro['class'] == 'CORE':
            cell_area += macro['width'] * macro['height']
    placed = cell_area / core_area
    ok = placed <= target['max_placed_utilization']
    if target['utilization'] is not None:
        ok = ok and settings.utilization == target['utilization'] and placed >= target['utilization'] - 0.02
    report.result('utilization', ok, f'standard cells {cell_area:.1f} um2 over a core of {core_area:.1f} um2 is '
                  f'{100 * placed:.1f}% (setting {settings.utilization}, target {target["utilization"]}, '
                  f'at most {target["max_placed_utilization"]} once placed)')

    outside = [name for name, c in design['components'].items()
               if macros.get(c['master'], {}).get('class') == 'CORE' and c['x'] is not None
               and not (core[0] - 1e-6 <= c['x'] and c['x'] + macros[c['master']]['width'] <= core[2] + 1e-6
                        and core[1] - 1e-6 <= c['y'] and c['y'] + macros[c['master']]['height'] <= core[3] + 1e-6)]
    unplaced = [name for name, c in design['components'].items() if c['x'] is None]
    report.result('keepout', not outside and not unplaced,
                  f'{len(outside)} cells in the band between core and die, {len(unplaced)} unplaced '
                  f'{" ".join((outside + unplaced)[:5])}')


def edge_of(pin, die):
    lx, ly, ux, uy = die
    gaps = {'west': pin['x'] - lx, 'east': ux - pin['x'], 'south': pin['y'] - ly, 'north': uy - pin['y']}
    return min(gaps, key=gaps.get)


def check_pins(design, target, report):
    wrong = []
    signal_pins = {name: pin for name, pin in design['pins'].items() if not pin['special'] and name not in ('VDD', 'VSS')}
    for name, pin in sorted(signal_pins.items()):
        port = name.split('[')[0]
        rule = next((r for r in target['pins'] if any(fnmatch.fnmatch(port, p) for p in r[0])), None)
        if rule is None:
            wrong.append(f'{name} has no edge')
        elif pin['x'] is None:
            wrong.append(f'{name} is not placed')
        elif edge_of(pin, design['die']) != rule[1] or pin['layer'] not in rule[2]:
            wrong.append(f'{name} on the {edge_of(pin, design["die"])} edge in {pin["layer"]}, '
                         f'not the {rule[1]} edge in {"/".join(sorted(rule[2]))}')
    report.result('pins', not wrong, f'{len(signal_pins)} signal pins, {len(wrong)} misplaced {"; ".join(wrong[:5])}')

    for into, out in target['straight_buses']:
        apart = []
        for name, pin in signal_pins.items():
            bit = re.fullmatch(re.escape(into) + r'\[(\d+)\]', name)
            partner = signal_pins.get(f'{out}[{bit.group(1)}]') if bit else None
            if bit and (partner is None or partner['y'] is None or abs(partner['y'] - pin['y']) > 0.5):
                apart.append(name)
        report.result('pins', not apart, f'{into} and {out} bits at the same height, {len(apart)} apart')


def check_macros(design, target, report):
    wrong = []
    count = 0
    for name, component in design['components'].items():
        rule = next((r for r in target['macros'] if fnmatch.fnmatch(component['master'], r[0])), None)
        if rule:
            count += 1
            if component['orient'] not in rule[1]:
                wrong.append(f'{name} {component["orient"]}')
    report.result('macros', not wrong, f'{count} macros, {len(wrong)} wrongly turned {" ".join(wrong[:5])}')


def check_scan(design, macros, target, report):
    components = design['components']
    sequential = {name for name, c in components.items()
                  if re.match(r'(DFF|SDF|ASYNC|DHL|DLL)', c['master'])}
    # Spare flip-flops stay out of the chains, with their clock pins tied low.
    spares = {name for name in sequential if name.startswith('spare_')}
    sequential -= spares
    plain = sorted(name for name in sequential if not components[name]['master'].startswith('SDF'))
    report.result('scan', not plain, f'{len(sequential)} flip-flops and {len(spares)} spares, {len(plain)} without scan '
                  f'{" ".join(plain[:5])}')
    sequential -= set(plain)

    driver = {}
    readers = {}
    for net, pins in design['nets'].items():
        for inst, pin in pins:
            if inst == 'PIN':
                readers.setdefault(net, []).append(('PIN', pin))
                continue
            macro = macros.get(components.get(inst, {}).get('master'), {})
            if macro.get('pins', {}).get(pin) == 'OUTPUT':
                driver[net] = (inst, pin)
            else:
                readers.setdefault(net, []).append((inst, pin))

    net_of = {}
    for net, pins in design['nets'].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def from_port(net, port):
        while net is not None:
            if ('PIN', port) in readers.get(net, []):
                return True
            inst, pin = driver.get(net, (None, None))
            if inst is None or not components[inst]['master'].startswith(('BUF', 'INV')):
                return False
            net = net_of.get((inst, 'A'))
        return False

    unshifted = sorted(name for name in sequential if not from_port(net_of.get((name, 'SE')), 'scan_en'))
    report.result('scan', not unshifted, f'{len(unshifted)} flip-flops whose SE is not fed by scan_en '
                  f'{" ".join(unshifted[:5])}')

    # The readers of a net, also behind the buffers and inverters that repair put into it.
    def loads(net):
        found = []
        pending = [net]
        while pending:
            net = pending.pop()
            for inst, pin in readers.get(net, []):
                found.append((inst, pin))
                if inst != 'PIN' and pin == 'A' and components[inst]['master'].startswith(('BUF', 'INV')):
                    pending += [net_of[(inst, 'Y')]] if (inst, 'Y') in net_of else []
        return found

    lengths = []
    for chain in target['chains']:
        net = net_of.get(('PIN', f'scan_in[{chain}]'))
        length = 0
        seen = set()
        ends = False
        while net is not None:
            reached = loads(net)
            flops = [inst for inst, pin in reached if pin == 'SI' and inst in sequential]
            ends = ('PIN', f'scan_out[{chain}]') in reached
            if len(flops) != 1 or flops[0] in seen:
                break
            seen.add(flops[0])
            length += 1
            net = net_of.get((flops[0], 'QN'))
        lengths.append(length if ends else 0)
    stitched = sum(lengths)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report.result('scan', stitched == len(sequential) and balanced,
                  f'chains from scan_in to scan_out of {", ".join(map(str, lengths))} flip-flops, '
                  f'{stitched} of {len(sequential)} on a chain')


def check_layers(design, target, settings, report):
    top = LAYERS.index(target['top_layer'])
    used = {pin['layer'] for pin in design['pins'].values() if pin['layer']} | design['wire_layers'] | design['supply_layers']
    above = sorted(layer for layer in used if layer in LAYERS and LAYERS.index(layer) > top)
    ok = not above and LAYERS.index(settings.top_layer) <= top
    report.result('layers', ok, f'pins and wires on {" ".join(sorted(used))}, routing up to {settings.top_layer} '
                  f'(target M1 to {target["top_layer"]})')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', choices=sorted(TARGETS), required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--utilization', type=float)
    parser.add_argument('--aspect', type=float)
    parser.add_argument('--top-layer', required=True)
    settings = parser.parse_args()

    target = TARGETS[settings.level]
    macros = read_lef(settings.lef)
    design = read_def(settings.def_file)
    report = Report()
    check_outline(design, macros, target, settings, report)
    check_pins(design, target, report)
    check_macros(design, target, report)
    check_scan(design, macros, target, report)
    check_layers(design, target, settings, report)
    print(f'{settings.def_file}: {report.failed} failed')
    sys.exit(1 if report.failed else 0)


if __name__ == '__main__':
    main()
