#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CHECKS = ('setup', 'hold')
GROUPS = ('tile', 'top_to_tile', 'tile_to_top', 'tile_to_tile', 'top')
TOP_GROUPS = ('top', 'top_to_tile', 'tile_to_top', 'tile_to_tile')
LEVELS = ('top', 'tile')

# A sign-off slack item, such as "-0.309 ns (at least 0), A to B; 1811 of 9841 endpoints miss, by 175.6 ns in all"
ITEM = re.compile(r'^(-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least [^)]*\), (.*?)'
                  r'(?:; (\d+) of (\d+) endpoints miss, by ([0-9.]+) ns in all)?$')
FIGURES = re.compile(r'^wns_ps (\S+) tns_ps (\S+) failing (\d+) endpoints (\d+)$')


class Unreadable(Exception):
    pass


# SESSION SUMMARIES
def read_summary(path):
    if not path.exists():
        raise Unreadable(f'{path} is missing: the session did not run or did not finish')
    summary = {'groups': {}, 'worst': {}, 'references': [], 'lines': {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if ended:
            raise Unreadable(f'{path}:{number}: text after the end line')
        key = words[0]
        if key == 'end':
            ended = True
        elif key in CHECKS:
            match = FIGURES.match(' '.join(words[2:]))
            if len(words) < 3 or not match:
                raise Unreadable(f'{path}:{number}: figures not understood: {line}')
            wns, tns, failing, endpoints = match.groups()
            summary['groups'][(key, words[1])] = {
                'wns': None if wns == 'none' else float(wns),
                'tns': float(tns),
                'failing': int(failing),
                'endpoints': int(endpoints),
            }
        elif key == 'worst' and len(words) == 6:
            summary['worst'][(words[1], words[2])] = (float(words[3]), words[4], words[5])
        elif key == 'reference':
            summary['references'].append(' '.join(words[1:]))
        else:
            summary['lines'][key] = words[1:]
    if not ended:
        raise Unreadable(f'{path} has no end line: the session stopped while writing it')
    for key in ('corner', 'mode', 'tiles', 'unannotated_drivers', 'seconds_total', 'peak_memory_mb'):
        if key not in summary['lines']:
            raise Unreadable(f'{path} has no {key} line')
    for check in CHECKS:
        for group in ('all',) + GROUPS:
            if (check, group) not in summary['groups']:
                raise Unreadable(f'{path} has no {check} figures for the group {group}')
        for group in ('all', 'tile'):
            if summary['groups'][(check, group)]['wns'] is None:
                raise Unreadable(f'{path} times no {check} path in the group {group}')
    try:
        summary['tiles'] = int(summary['lines']['tiles'][0])
        summary['tile_names'] = summary['lines']['tiles'][1].split(',') if summary['tiles'] else []
        summary['unannotated'] = int(summary['lines']['unannotated_drivers'][0])
        summary['seconds'] = float(summary['lines']['seconds_total'][0])
        summary['memory_mb'] = float(summary['lines']['peak_memory_mb'][0])
    except (IndexError, ValueError) as error:
        raise Unreadable(f'{path}: {error}')
    return summary


# LEVEL REPORTS
# The slack check's own figures carry a value each, and the report's summary of figures holds plain numbers.
def read_level(path):
    if not path.exists():
        raise Unreadable(f'{path} is missing: no sign-off run of this level')
    try:
        report = json.loads(path.read_text())
        figures = dict(report.get('figures', {}))
        figures.update(report['checks']['slack'].get('figures', {}))
        items = {item['name']: item for item in report['checks']['slack']['items']}
        inputs = report.get('inputs', {})
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f'{path} is not a sign-off report with slack items: {error}')
    return {'path': path, 'figures': figures, 'items': items, 'inputs': inputs}


def level_figure(level, check, mode, corner):
    name = f'{check}_slack_{mode}_{corner}_ns'
    figure = level['figures'].get(name)
    if isinstance(figure, dict):
        figure = figure.get('value')
    try:
        value = float(figure) * 1000
    except (TypeError, ValueError):
        raise Unreadable(f'{level["path"]} has no figure {name}')
    paths = []
    for prefix in ('', 'output_'):
        item = level['items'].get(f'{prefix}{check}/{mode}/{corner}')
        if item is None:
            continue
        match = ITEM.match(item.get('text', ''))
        if not match:
            raise Unreadable(f'{level["path"]}: item {item["name"]} not understood: {item.get("text")}')
        paths.append((float(match.group(1)) * 1000, match.group(2)))
    if not paths:
        raise Unreadable(f'{level["path"]} has no slack item {check}/{mode}/{corner}')
    return {'wns': value, 'path': min(paths)[1]}


# A level report names the hash of every input, so a layout that it was not run on is found by content.
def check_layout(level, name, layout):
    digest = hashlib.sha256()
    with open(layout, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    if digest.hexdigest() not in level['inputs'].values():
        raise Unreadable(f'the {name} sign-off report was not run on {layout}')


# A port has no divider in its name. At the top, a tile pin is named by its instance.
def path_kind(text, tiles):
    ends = text.split(' to ')
    if len(ends) != 2:
        return '?'
    if any('/' not in end for end in ends):
        return 'port'
    if any(end.split('/')[0] in tiles for end in ends):
        return 'tile pin'
    return 'register'


# TABLES
def number(value):
    return '-' if value is None else f'{value:.1f}'


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return lines[:1] + ['  '.join('-' * width for width in widths)] + lines[1:]


def main():
    parser = argparse.ArgumentParser(description='Flat timing of the top with its tiles against each level')
    parser.add_argument('--flat', required=True, type=Path, help='folder with one MODE_CORNER/summary.txt a session')
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--level', action='append', default=[], metavar='LEVEL=REPORT',
                        help='sign-off report.json of the top and of the tile')
    parser.add_argument('--layout', action='append', default=[], metavar='LEVEL=DEF',
                        help='DEF that the level report must have been run on')
    parser.add_argument('--out', type=Path)
    args = parser.parse_args()

    failures = []
    levels = {}
    given = {option.partition('=')[0]: Path(option.partition('=')[2]) for option in args.level}
    for name in LEVELS:
        if name not in given:
            failures.append(('missing', f'no sign-off report given for the {name}'))
            continue
        try:
            levels[name] = read_level(given[name])
        except Unreadable as error:
            failures.append(('missing', str(error)))
    for option in args.layout:
        name, _, layout = option.partition('=')
        if name in levels:
            try:
                check_layout(levels[name], name, layout)
            except (Unreadable, OSError) as error:
                failures.append(('stale', str(error)))

    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            path = args.flat / f'{mode}_{corner}' / 'summary.txt'
            try:
                summary = read_summary(path)
            except Unreadable as error:
                failures.append(('unparsed' if path.exists() else 'missing', str(error)))
                continue
            if summary['lines']['mode'] != [mode] or summary['lines']['corner'] != [corner]:
                failures.append(('unparsed', f'{path} is of {summary["lines"]["mode"]} {summary["lines"]["corner"]}'))
                continue
            if summary['tiles'] < 1:
                failures.append(('unparsed', f'{path} links no tile'))
                continue
            if summary['unannotated']:
                examples = ' '.join(summary['lines']['unannotated_drivers'][1:])
                failures.append(('unannotated', f'{path}: {summary["unannotated"]} drivers with loads have no '
                                                f'parasitics, among them {examples}'))
            sessions[(mode, corner)] = summary
    tiles = {name for summary in sessions.values() for name in summary['tile_names']}

    # COMPARISON WITH EACH LEVEL
    # The top's figure covers its own paths and those to and from the tiles, which it times by their Liberty view.
    comparison = []
    level_paths = []
    for mode in args.modes:
        for corner in args.corners:
            for check in CHECKS:
                summary = sessions.get((mode, corner))
                known = {}
                for name in levels:
                    try:
                        known[name] = level_figure(levels[name], check, mode, corner)
                    except Unreadable as error:
                        failures.append(('unparsed', str(error)))
                        continue
                    level_paths.append([mode, corner, check, name, number(known[name]['wns']),
                                        path_kind(known[name]['path'], tiles), known[name]['path']])
                flat = {}
                if summary:
                    groups = summary['groups']
                    top_side = [groups[(check, group)]['wns'] for group in TOP_GROUPS]
                    flat = {
                        'design': groups[(check, 'all')]['wns'],
                        'top': min(value for value in top_side if value is not None),
                        'tile': groups[(check, 'tile')]['wns'],
                    }
                level = {name: known[name]['wns'] for name in known}
                if len(level) == len(LEVELS):
                    level['design'] = min(level.values())
                # The tile's port paths run under its budgets alone, and in flat timing they belong to the top's side.
                budgeted = 'tile' in known and path_kind(known['tile']['path'], tiles) == 'port'
                for scope in ('design', 'top', 'tile'):
                    flat_value = flat.get(scope)
                    level_value = level.get(scope)
                    if flat_value is None or level_value is None:
                        difference = '-'
                    elif scope == 'tile' and budgeted:
                        difference = 'port path at level'
                    else:
                        difference = f'{flat_value - level_value:+.1f}'
                    if flat_value is None:
                        status = 'not run'
                    elif flat_value < 0:
                        status = 'miss'
                    else:
                        status = 'met'
                    comparison.append([mode, corner, check, scope, number(flat_value), number(level_value), difference,
                                       status])
                if summary and flat['design'] < 0:
                    worst = [(summary['worst'][(check, group)], group) for group in GROUPS
                             if (check, group) in summary['worst']]
                    (slack, start, end), group = min(worst) if worst else ((0.0, '?', '?'), '?')
                    failures.append(('miss', f'{mode} {corner} {check}: flat slack {flat["design"]:.1f} ps, '
                                             f'{summary["groups"][(check, "all")]["failing"]} endpoints fail; '
                                             f'worst {group} {start} to {end}'))

    # PATHS BY BOUNDARY
    boundary = []
    for (mode, corner), summary in sessions.items():
        for check in CHECKS:
            for group in GROUPS:
                figures = summary['groups'][(check, group)]
                slack, start, end = summary['worst'].get((check, group), (None, '', ''))
                boundary.append([mode, corner, check, group, number(figures['wns']), number(figures['tns']),
                                 f'{figures["failing"]}/{figures["endpoints"]}', f'{start} -> {end}' if start else ''])

    # REPORT
    lines = ['Flat timing of hed_top with hed_tile linked under every instance, against each level at sign-off',
             '(slack in ps; the difference is flat minus level)', '']
    lines += table(['mode', 'corner', 'check', 'scope', 'flat', 'level', 'difference', 'flat status'], comparison)
    lines += ['', 'Worst path of each group in flat timing (failing endpoints of all searched in the group)', '']
    lines += table(['mode', 'corner', 'check', 'group', 'wns', 'tns', 'failing', 'worst path'], boundary)
    lines += ['', 'Worst path of each level at sign-off', '']
    lines += table(['mode', 'corner', 'check', 'level', 'wns', 'ends at', 'path'], level_paths)
    lines += ['', 'Sessions', '']
    session_rows = []
    for (mode, corner), summary in sessions.items():
        session_rows.append([mode, corner, summary['tiles'], f'{summary["seconds"]:.0f}',
                             f'{summary["memory_mb"]:.0f}', '; '.join(summary['references'])])
    lines += table(['mode', 'corner', 'tiles', 'seconds', 'peak MB', 'port reference of each clock'], session_rows)
    lines.append('')
    for kind, text in failures:
        lines.append(f'FAIL {kind}: {text}')
    checks = len(args.modes) * len(args.corners) * len(CHECKS)
    missed = sum(1 for kind, _ in failures if kind == 'miss')
    if failures:
        lines.append(f'FLAT TIMING FAIL: {missed} of {checks} checks miss, {len(failures) - missed} other faults')
    else:
        lines.append(f'FLAT TIMING PASS: {checks} checks met')

    text = '\n'.join(lines) + '\n'
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
