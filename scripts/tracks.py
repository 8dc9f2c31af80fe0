#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# LAYERS
# Pitch in um and direction of the routing layers of the ASAP7 technology LEF, and the least spacing that a
# wire beside a strap keeps.
PITCH = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064,
         "M8": 0.080, "M9": 0.080}
SPACING = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032,
           "M8": 0.040, "M9": 0.040}
HORIZONTAL = {"M2", "M4", "M6", "M8"}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


class Design:
    """The die, the blocks and the wires of a routed DEF, in um."""

    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(value) / self.units for value in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.width, self.height = box[2] - box[0], box[3] - box[1]
        self.straps = self._straps(self._section(text, "SPECIALNETS"))
        self.segments = self._segments(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        start = re.search(rf"^{name} \d+", text, re.M)
        if not start:
            return ""
        end = text.index(f"END {name}", start.end())
        return text[start.end():end]

    def _straps(self, text):
        """{layer: [(net, width, centre, start, end)]} of the supply's wider wires, along their direction."""
        found = collections.defaultdict(list)
        net = None
        for line in text.splitlines():
            named = re.match(r"\s*- (\S+)", line)
            if named:
                net = named.group(1)
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line):
                width = int(width) / self.units
                x0, y0 = int(x0) / self.units, int(y0) / self.units
                x1 = x0 if x1 == "*" else int(x1) / self.units
                y1 = y0 if y1 == "*" else int(y1) / self.units
                if layer in HORIZONTAL:
                    found[layer].append((net, width, y0, min(x0, x1), max(x0, x1)))
                else:
                    found[layer].append((net, width, x0, min(y0, y1), max(y0, y1)))
        return found

    def _segments(self, text):
        """[(layer, x0, y0, x1, y1)] of the signal wires."""
        found = []
        for statement in text.split(";"):
            for layer, body in re.findall(r"(?:ROUTED|NEW) (M\d)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", statement):
                points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", body)
                x, y = None, None
                previous = None
                for px, py in points:
                    x = x if px == "*" else int(px) / self.units
                    y = y if py == "*" else int(py) / self.units
                    if previous is not None and (x, y) != previous:
                        found.append((layer, previous[0], previous[1], x, y))
                    previous = (x, y)
        return found


def strap_tracks(design, layer):
    """Tracks that the supply straps of a layer take: the width and the spacing on both sides, by pitch."""
    pitch, spacing = PITCH[layer], SPACING[layer]
    centres = {}
    for _, width, centre, _, _ in design.straps.get(layer, []):
        if width > 2 * spacing:
            centres[round(centre, 3)] = width
    return sum(int(-(-(width + 2 * spacing + pitch / 2) // pitch)) for width in centres.values())


def layer_table(design):
    """Per layer: tracks across the die, tracks that the grid takes, and the mean tracks that signal wire fills."""
    rows = []
    length = collections.Counter()
    for layer, x0, y0, x1, y1 in design.segments:
        length[layer] += abs(x1 - x0) + abs(y1 - y0)
    for layer in sorted(PITCH, key=lambda name: int(name[1:])):
        across = design.height if layer in HORIZONTAL else design.width
        along = design.width if layer in HORIZONTAL else design.height
        tracks = int(across / PITCH[layer])
        rows.append((layer, "horizontal" if layer in HORIZONTAL else "vertical", tracks,
                     strap_tracks(design, layer), length[layer] / along, length[layer]))
    return rows


def channel_table(design, channels, cut):
    """Per channel (bottom, top in um): horizontal signal tracks that cross the cut at x, by layer."""
    rows = []
    for bottom, top in channels:
        used = collections.defaultdict(set)
        for layer, x0, y0, x1, y1 in design.segments:
            if layer in HORIZONTAL and y0 == y1 and bottom <= y0 <= top and min(x0, x1) <= cut <= max(x0, x1):
                used[layer].add(round(y0, 3))
        capacity = {layer: int((top - bottom) / PITCH[layer]) for layer in ("M2", "M4", "M6")}
        rows.append((bottom, top, {layer: len(used[layer]) for layer in capacity}, capacity))
    return rows


def channels_from(text):
    """Channels as 'bottom:top' pairs in um."""
    return [tuple(float(value) for value in pair.split(":")) for pair in text.split(",") if pair]


def main():
    parser = argparse.ArgumentParser(description="Routing tracks of a routed DEF by layer and in the channels")
    parser.add_argument("def_file")
    parser.add_argument("--channels", default="", help="bottom:top of each channel in um, comma separated")
    parser.add_argument("--cut", type=float, help="x in um where the channels are counted")
    args = parser.parse_args()

    design = Design(args.def_file)
    print(f"{'layer':6} {'way':10} {'tracks':>7} {'grid':>6} {'signals':>8}  wire (um)")
    for layer, way, tracks, grid, signals, wire in layer_table(design):
        print(f"{layer:6} {way:10} {tracks:7d} {grid:6d} {signals:8.1f}  {wire:.0f}")
    if args.channels and args.cut is not None:
        print()
        print(f"channel (um)        M2      M4      M6      all at x = {args.cut:.1f} um")
        for bottom, top, used, capacity in channel_table(design, channels_from(args.channels), args.cut):
            total = sum(used.values())
            print(f"{bottom:7.2f}-{top:7.2f}  " + "  ".join(f"{used[layer]:3d}/{capacity[layer]:3d}" for layer in used)
                  + f"  {total:3d}/{sum(capacity.values()):3d}")


if __name__ == "__main__":
    sys.exit(main())
