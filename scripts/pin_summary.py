#!/usr/bin/env python3
"""Pins of a placed or routed DEF by interface: edge, layer, count, span and pitch."""
import argparse
import re
import sys
from collections import defaultdict

INTERFACES = [
    ("stream", re.compile(r"^in_")),
    ("descriptors", re.compile(r"^desc_")),
    ("read port 0", re.compile(r"^rd0_")),
    ("read port 1", re.compile(r"^rd1_")),
    ("APB", re.compile(r"^apb_")),
    ("scan", re.compile(r"^scan_")),
    ("core clock and reset", re.compile(r"^(clk|rst_n)$")),
    ("APB clock and reset", re.compile(r"^(pclk|presetn)$")),
]


def parse(path):
    units = None
    die = None
    pins = {}
    supplies = defaultdict(list)
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [int(v) for v in match.groups()]
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if units is None or die is None or section is None:
        sys.exit("pin_summary: no UNITS, DIEAREA or PINS section in %s" % path)
    expected = int(section.group(1))
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != expected:
        sys.exit("pin_summary: PINS says %d, %d entries read" % (expected, len(entries)))
    for entry in entries:
        name = entry.split()[0]
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if "USE POWER" in entry or "USE GROUND" in entry:
            for layer, x0, y0, x1, y1 in layers:
                supplies[(name, layer)].append((int(x0), int(y0), int(x1), int(y1)))
            continue
        if not layers or not placed:
            sys.exit("pin_summary: pin %s has no layer or placement" % name)
        pins[name] = (layers[0][0], int(placed.group(1)), int(placed.group(2)))
    return units, die, pins, supplies


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    units, die, pins, supplies = parse(args.def_file)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    print("Outline %.3f x %.3f um, %d signal pins" % (width, height, len(pins)))
    print()
    rows = []
    claimed = set()
    for label, pattern in INTERFACES:
        names = sorted(n for n in pins if pattern.search(n))
        if not names:
            sys.exit("pin_summary: no pin of the %s interface" % label)
        claimed.update(names)
        edges = {edge_of(pins[n][1], pins[n][2], die) for n in names}
        layers = {pins[n][0] for n in names}
        if len(edges) != 1 or len(layers) != 1:
            sys.exit("pin_summary: %s spans edges %s and layers %s" % (label, sorted(edges), sorted(layers)))
        edge = edges.pop()
        along = sorted((pins[n][2] if edge in ("west", "east") else pins[n][1]) / units for n in names)
        pitch = min((b - a for a, b in zip(along, along[1:])), default=0.0)
        rows.append((label, edge, layers.pop(), len(names), along[0], along[-1], pitch))
    unclaimed = sorted(set(pins) - claimed)
    if unclaimed:
        sys.exit("pin_summary: pins of no interface: %s" % " ".join(unclaimed[:10]))
    header = ("interface", "edge", "layer", "pins", "from (um)", "to (um)", "least pitch (um)")
    print(" | ".join(header))
    for label, edge, layer, count, first, last, pitch in rows:
        print("%s | %s | %s | %d | %.3f | %.3f | %.3f" % (label, edge, layer, count, first, last, pitch))
    print()
    print("Positions run from the south-west corner, along x on the north and south")
    print("edges and along y on the west and east edges.")
    print()
    for (name, layer), shapes in sorted(supplies.items()):
        widths = sorted({(s[2] - s[0]) / units for s in shapes})
        print("supply %s on %s: %d shapes, widths %s um" % (name, layer, len(shapes), " ".join("%.3f" % w for w in widths)))
    if not supplies:
        sys.exit("pin_summary: no supply pins")


if __name__ == "__main__":
    main()
