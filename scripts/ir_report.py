#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bumps  # noqa: E402
import tracks  # noqa: E402

# LIMITS
# Shares of the SS supply for the static drop at 1.25 times the peak workload's power: the tile's own grid, the
# top's grid up to each block's pins, and both added.
SUPPLY = 0.63
SCALE = 1.25
TILE_LIMIT = 0.8
TOP_LIMIT = 1.6
TOTAL_LIMIT = 3.0

# The SRAMs have no characterized power. These figures are the specification's, so every drop that rests on
# them is an estimate.
SRAM_MW = {"fakeram7_256x256": 6.0, "fakeram7_2048x39": 4.0, "fakeram7_64x28": 1.0}
SOURCE_SIZE = 1.0  # um, a feed point on the M9 strap under a bump

# Tile instances by name; the delay buffers in front of their clock pins are top cells.
TILE_INSTANCE = re.compile(r"u_tile_\d+")


def tile_run(run_report):
    """Figures of the tile's own sign-off run, if it has run."""
    if run_report and os.path.exists(run_report):
        return json.load(open(run_report)).get("figures", {})
    return {}


def tile_power(run_report, estimate, activity):
    """The tile's power in mW and where it comes from: its own sign-off run, or a vectorless estimate."""
    figures = tile_run(run_report)
    if "power_mw" in figures:
        return figures["power_mw"], f"the tile's own sign-off run ({run_report})"
    milliwatts = power_of_cells(json.load(open(estimate)))
    return milliwatts, f"a vectorless estimate of the tile's latest database at activity {activity}"


def prepare(args):
    width, height = bumps.die_from_def(args.def_file)
    lattice = bumps.lattice(width, height)
    os.makedirs(args.out, exist_ok=True)
    for net, volts in (("VDD", SUPPLY), ("VSS", 0.0)):
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as out:
            for bump in lattice:
                if bump[4] == net:
                    for x, y in bumps.feed_points(bump):
                        out.write(f"{x:.3f}, {y:.3f}, {SOURCE_SIZE:.3f}, {volts:.3f}\n")
    milliwatts, origin = tile_power(args.tile_report, args.tile_estimate, args.activity)
    macros = dict(SRAM_MW, hed_tile=milliwatts)
    own = tile_run(args.tile_report).get("ir_drop_pct")
    cells, cells_mw = cell_powers(args.power_table, os.path.join(args.out, "instance_power.tsv"), args.activity)
    json.dump({"macro_mw": macros, "tile_origin": origin, "tile_own_pct": own, "cells_origin": cells,
               "cells_mw": cells_mw},
              open(os.path.join(args.out, "macros.json"), "w"), indent=1)
    # The router session takes the macro powers in watts, as glob and value pairs.
    print(" ".join(f"{name} {value / 1000:.6g}" for name, value in macros.items()))


def cell_powers(table, out, activity):
    """Copies the workload's power of each cell, as the sign-off run's power check wrote it, for the router's
    session, which names the instances with escaped brackets. Returns where the cells' power comes from, and their
    sum in mW where the table gives it."""
    if os.path.exists(out):
        os.remove(out)
    if not table or not os.path.exists(table):
        return f"a vectorless activity of {activity} on every data pin", None
    total = 0.0
    with open(table) as source, open(out, "w") as target:
        header = source.readline().rstrip("\n").split("\t")
        name, cell, watts = header.index("instance"), header.index("cell"), header.index("total_w")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[cell] in SRAM_MW or fields[cell] == "hed_tile":
                continue
            total += float(fields[watts])
            escaped = fields[name].replace("[", "\\[").replace("]", "\\]")
            target.write(f"{escaped}\t{fields[watts]}\n")
    return f"the workload of the sign-off run ({table})", 1000.0 * total


def read_voltages(path):
    """[(instance, x, y, volts)] of every supply pin on the net, from the router's voltage file."""
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    return rows


def drops(rows, net):
    """Worst drop in volts for each instance; VDD falls below the supply, VSS rises above 0."""
    worst = {}
    for instance, _, _, volts in rows:
        drop = SUPPLY - volts if net == "VDD" else volts
        worst[instance] = max(worst.get(instance, 0.0), drop)
    return worst


def percent(volts):
    return 100.0 * volts / SUPPLY


def report(args):
    macros = json.load(open(os.path.join(args.dir, "macros.json")))
    # The tile's run gives its own drop at the workload's power. A static grid is linear in its current, so both
    # shares are scaled alike before they meet the limits.
    tile_own = macros["tile_own_pct"]
    tile_scaled = SCALE * tile_own if tile_own is not None else None
    lines = []
    lines.append(f"Static drop at {SCALE} times the peak workload's power, SS, {SUPPLY} V")
    lines.append(f"tiles: {macros['macro_mw']['hed_tile']:.2f} mW each at the workload, from {macros['tile_origin']}")
    lines.append("SRAMs: " + ", ".join(f"{name} {value} mW" for name, value in SRAM_MW.items())
                 + " (the specification's figures, so every drop below is an estimate)")
    cells_mw = macros["cells_mw"]
    if cells_mw is None:
        cells_mw = power_of_cells(json.load(open(os.path.join(args.dir, "power.json"))))
    lines.append(f"top cells: {cells_mw:.2f} mW, from {macros['cells_origin']}")
    if tile_own is None:
        lines.append("tile grid: no figure until the tile's own sign-off run has one")
    else:
        lines.append(f"tile grid: {tile_own:.2f}% at the workload's power in the tile's own sign-off run, "
                     f"{tile_scaled:.2f}% at {SCALE} times")
    lines.append("")
    lines.append(f"Drop in % of the supply at {SCALE} times the power, against {TOP_LIMIT}% for the top grid,"
                 f" {TILE_LIMIT}% for the tile grid and {TOTAL_LIMIT}% in all")
    scaled = f"x{SCALE:g}"
    lines.append(f"{'instance':12} {'rail':4} {'top grid ' + scaled:>16} {'tile grid ' + scaled:>16}"
                 f" {'total ' + scaled:>12}")
    failed = []
    rows = 0
    for net in ("VDD", "VSS"):
        worst = drops(read_voltages(os.path.join(args.dir, f"{net}.voltage.csv")), net)
        tiles = sorted(name for name in worst if TILE_INSTANCE.fullmatch(name))
        top = max((value for name, value in worst.items() if not TILE_INSTANCE.fullmatch(name)), default=0.0)
        for name in tiles + ["top"]:
            grid = percent(SCALE * (top if name == "top" else worst[name]))
            own = tile_scaled if name != "top" else None
            total = grid + (own or 0.0)
            verdict = []
            if grid > TOP_LIMIT:
                verdict.append("top grid over")
            if own is not None and own > TILE_LIMIT:
                verdict.append("tile grid over")
            if total > TOTAL_LIMIT:
                verdict.append("total over")
            rows += 1
            failed += [f"FAIL {name} {net}: {text}" for text in verdict]
            own_text = f"{own:15.2f}%" if own is not None else f"{'-':>16}"
            lines.append(f"{name:12} {net:4} {grid:15.2f}% {own_text} {total:11.2f}%  {', '.join(verdict) or 'within'}")
    lines.append("")
    lines.append("Tracks by layer: across the die, taken by the grid, and filled by signal wire on average")
    design = tracks.Design(args.def_file)
    lines.append(f"{'layer':6} {'way':10} {'tracks':>7} {'grid':>6} {'grid %':>7} {'signals':>8} {'signals %':>9}")
    for layer, way, count, grid, signals, _ in tracks.layer_table(design):
        lines.append(f"{layer:6} {way:10} {count:7d} {grid:6d} {100.0 * grid / count:6.1f}% {signals:8.1f}"
                     f" {100.0 * signals / count:8.1f}%")
    lines.append("")
    lines += failed
    if failed:
        lines.append(f"IR DROP FAIL: {len(failed)} limits missed in {rows} rows")
    else:
        lines.append(f"IR DROP PASS: {rows} rows within the limits")
    text = "\n".join(lines) + "\n"
    open(os.path.join(args.dir, "ir_report.txt"), "w").write(text)
    print(text, end="")
    return 1 if failed else 0


def power_of_cells(power):
    """The top's own cells in mW from the router's power report: the total without the macros."""
    def total(group):
        value = group.get("total", group.get("total_power", 0.0))
        return float(value)
    groups = power
    whole = 0.0
    macro = 0.0
    for name, group in groups.items():
        if not isinstance(group, dict):
            continue
        if name.lower() == "total":
            whole = total(group)
        elif name.lower() == "macro":
            macro = total(group)
    if not whole:
        whole = sum(total(group) for name, group in groups.items() if isinstance(group, dict))
    return 1000.0 * (whole - macro)


def main():
    parser = argparse.ArgumentParser(description="Static drop of the top and of each tile instance")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="feed points and macro powers for the router's analysis")
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--tile-report", help="report.json of the tile's sign-off run")
    first.add_argument("--tile-estimate", required=True, help="the router's power report of the tile, as JSON")
    first.add_argument("--activity", default="0.2", help="the activity of that estimate")
    first.add_argument("--power-table", help="instances.tsv of the sign-off run's power check")
    second = commands.add_parser("report", help="drop per rail and instance, and the tracks by layer")
    second.add_argument("--dir", required=True)
    second.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
