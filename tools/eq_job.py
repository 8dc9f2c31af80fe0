#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil


def drop_ports(text, ports):
    for port in ports:
        text = re.sub(r'(module\s+\w+\s*\()([^;]*)\);',
                      lambda m: m.group(1) + ','.join(
                          p for p in m.group(2).split(',') if p.strip() != port) + ');',
                      text, count=1)
        text = re.sub(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                      r'\1wire\2' + port + ';', text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--stages', required=True)
    parser.add_argument('--lib', action='append', default=[])
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--constant', action='append', default=[], help='NAME=VALUE')
    parser.add_argument('--remove-port', action='append', default=[])
    parser.add_argument('--reset', action='append', default=[], help='NAME=VALUE')
    parser.add_argument('--reset-cycles', type=int, default=4)
    parser.add_argument('--wall', type=int, default=1800)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    inputs = out / 'in'
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    shutil.copy(args.reference, inputs / 'ref.v')
    shutil.copy(args.reference + '.boxes', inputs / 'ref.v.boxes')
    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / 'net.v').write_text(drop_ports(netlist, args.remove_port))
    shutil.copytree(args.stages, inputs / 'stages')

    constants = ', '.join(f'{name}: {value}' for name, value in (c.split('=') for c in args.constant))
    libs = ', '.join(f"'{pathlib.Path(lib).resolve()}'" for lib in args.lib)
    clocks = ', '.join(f"'{clock}'" for clock in args.clock)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        job.append(f"constants: {{{constants}}}")
    resets = ', '.join(f'{name}: {value}' for name, value in (r.split('=') for r in args.reset))
    if resets:
        job.append(f"reset: {{{resets}}}")
        job.append(f"reset_cycles: {args.reset_cycles}")
    (out / 'job.yaml').write_text('\n'.join(job) + '\n')


if __name__ == '__main__':
    main()
