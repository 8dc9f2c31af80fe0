#!/usr/bin/env python3
"""Cut a window out of a VCD file, keeping only the signals of one scope and its ports' hierarchy above it."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--vcd', required=True)
    parser.add_argument('--scope', required=True, help='dotted scope whose own signals are kept, such as hed_tb.dut')
    parser.add_argument('--from-ps', type=int, required=True)
    parser.add_argument('--to-ps', type=int, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    wanted = args.scope.split('.')

    # HEADER
    # Only the variables that sit directly in the scope are kept, under the scopes that lead to it.
    stack = []
    codes = set()
    header = []
    source = open(args.vcd)
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == '$scope':
            stack.append(words[2])
            if stack == wanted[:len(stack)]:
                header.append(line)
        elif words[0] == '$upscope':
            if stack == wanted[:len(stack)]:
                header.append(line)
            stack.pop()
        elif words[0] == '$var':
            if stack == wanted:
                codes.add(words[3])
                header.append(line)
        elif words[0] in ('$timescale', '$date', '$version'):
            header.append(line)
            while '$end' not in line:
                line = next(source)
                header.append(line)
        elif words[0] == '$enddefinitions':
            header.append(line)
            break
    if not codes:
        sys.exit(f'vcd_window: no signal in scope {args.scope}')

    # VALUES
    # Values before the window are carried to its start and written there as the dump's first values.
    values = {}
    out = open(args.out, 'w')
    out.writelines(header)
    started = False
    time = 0
    for line in source:
        if not line.strip():
            continue
        first = line[0]
        if first == '#':
            time = int(line[1:])
            if time > args.to_ps:
                break
            if time >= args.from_ps:
                if not started:
                    out.write(f'#{args.from_ps}\n$dumpvars\n')
                    out.writelines(values.values())
                    out.write('$end\n')
                    started = True
                if time > args.from_ps:
                    out.write(line)
            continue
        if first in 'bBrR':
            code = line.split()[1]
        elif first in '01xXzZ':
            code = line[1:].strip()
        else:
            continue
        if code not in codes:
            continue
        if started:
            out.write(line)
        else:
            values[code] = line
    out.write(f'#{args.to_ps}\n')
    out.close()
    print(f'vcd_window: {len(codes)} signals of {args.scope} from {args.from_ps} to {args.to_ps} ps in {args.out}')


if __name__ == '__main__':
    main()
