#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

# LATTICE
PITCH = 50.0        # um, both directions
FIRST = 25.0        # um, centre of bump (0, 0) from the die origin
PAD = 16.0          # um, pad opening

# M9 STRAPS UNDER A PAD
# Each bump column gets one VDD and one VSS strap, VDD to the west, so that
# both nets run under every pad of the column. The same pair repeats midway
# between columns. M8 follows the same rule along the rows, VDD to the south.
STRAP_WIDTH = 1.6   # um
STRAP_GAP = 1.0     # um, the spacing rule of straps wider than 1 um
FEED_STEPS = (-6.0, -2.0, 2.0, 6.0)   # um, feed points along the strap under the pad


def die_from_def(path):
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"{path}: no DIEAREA")


def lattice(width, height):
    bumps = []
    i = 0
    while FIRST + PITCH * i + PAD / 2 <= width:
        j = 0
        while FIRST + PITCH * j + PAD / 2 <= height:
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            bumps.append((i, j, FIRST + PITCH * i, FIRST + PITCH * j, net))
            j += 1
        i += 1
    return bumps


def strap_centre(position, net):
    offset = (STRAP_WIDTH + STRAP_GAP) / 2
    return position - offset if net == "VDD" else position + offset


def feed_points(bump):
    _, _, x, y, net = bump
    strap = strap_centre(x, net)
    return [(strap, y + step) for step in FEED_STEPS]


# WRITERS
def write_tsv(bumps, out):
    out.write("i\tj\tx_um\ty_um\tnet\n")
    for i, j, x, y, net in bumps:
        out.write(f"{i}\t{j}\t{x:.3f}\t{y:.3f}\t{net}\n")


def write_tcl(bumps, width, height, out):
    columns = sorted({bump[2] for bump in bumps})
    rows = sorted({bump[3] for bump in bumps})
    out.write(f"set bump_die {{{width:.3f} {height:.3f}}}\n")
    out.write(f"set bump_pitch {PITCH:.3f}\n")
    out.write(f"set bump_pad {PAD:.3f}\n")
    out.write(f"set bump_columns {{{' '.join(f'{x:.3f}' for x in columns)}}}\n")
    out.write(f"set bump_rows {{{' '.join(f'{y:.3f}' for y in rows)}}}\n")
    out.write(f"set bump_strap_width {STRAP_WIDTH:.3f}\n")
    out.write(f"set bump_strap_gap {STRAP_GAP:.3f}\n")
    out.write("set bumps {\n")
    for i, j, x, y, net in bumps:
        out.write(f"  {{{i} {j} {x:.3f} {y:.3f} {net}}}\n")
    out.write("}\n")


def write_toml(bumps, out):
    out.write("[power]\n")
    for net in ("VDD", "VSS"):
        points = [point for bump in bumps if bump[4] == net for point in feed_points(bump)]
        out.write(f"sources.{net} = [\n")
        for x, y in points:
            out.write(f'  ["M9", {x:.3f}, {y:.3f}],\n')
        out.write("]\n")


def write_rst(bumps, out):
    columns = sorted({bump[0] for bump in bumps})
    rows = sorted({bump[1] for bump in bumps}, reverse=True)
    nets = {(bump[0], bump[1]): bump[4] for bump in bumps}
    xs = {bump[0]: bump[2] for bump in bumps}
    ys = {bump[1]: bump[3] for bump in bumps}
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    out.write("   * - y (um)\n")
    for i in columns:
        out.write(f"     - x = {xs[i]:g}\n")
    for j in rows:
        out.write(f"   * - {ys[j]:g}\n")
        for i in columns:
            out.write(f"     - {nets[(i, j)]}\n")


def check_config(bumps, path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    wrong = 0
    for net in ("VDD", "VSS"):
        wanted = sorted((x, y) for bump in bumps if bump[4] == net for x, y in feed_points(bump))
        given = sorted((x, y) for _, x, y in sources.get(net, []))
        if len(wanted) != len(given) or any(abs(a - c) > 1e-3 or abs(b - d) > 1e-3
                                            for (a, b), (c, d) in zip(wanted, given)):
            print(f"{path}: the {net} feed points differ from the bump lattice of this die")
            wrong += 1
    return wrong


def main():
    parser = argparse.ArgumentParser(description="Bumps of the top on the 50 um lattice")
    size = parser.add_mutually_exclusive_group(required=True)
    size.add_argument("--def", dest="def_file", help="read the die from a DEF")
    size.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--tsv", help="bump list")
    parser.add_argument("--tcl", help="bump map for the grid script")
    parser.add_argument("--toml", help="feed points for the sign-off configuration")
    parser.add_argument("--rst", help="bump map as a table")
    parser.add_argument("--check", help="a sign-off configuration whose feed points must match")
    args = parser.parse_args()

    width, height = die_from_def(args.def_file) if args.def_file else args.die
    bumps = lattice(width, height)
    if not bumps:
        sys.exit(f"no bump fits a die of {width} x {height} um")

    for name, writer in ((args.tsv, write_tsv), (args.toml, write_toml), (args.rst, write_rst)):
        if name:
            with open(name, "w") as out:
                writer(bumps, out)
    if args.tcl:
        with open(args.tcl, "w") as out:
            write_tcl(bumps, width, height, out)

    supply = sum(1 for bump in bumps if bump[4] == "VDD")
    print(f"{len(bumps)} bumps on {width:.3f} x {height:.3f} um: {supply} VDD, {len(bumps) - supply} VSS")
    if args.check and check_config(bumps, args.check):
        sys.exit(1)


if __name__ == "__main__":
    main()
