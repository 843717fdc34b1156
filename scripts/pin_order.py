#!/usr/bin/env python3
"""Signal pins of tsu by edge, in order along each edge.

table DEF --west-end UM -o TABLE
                       writes the pin table of a layout: each signal pin's edge,
                       layer and position, its west end and the macros' west
                       edges, which the floorplan of a variant maps onto its
                       own outline
compare A B            compares the pin order along each edge of A and B, each
                       a DEF, an abstract (LEF) or a pin table; exits 1 on any
                       difference, a pin on another edge or a pin missing

Positions run from the south-west corner, along x on the north and south edges
and along y on the west and east edges, as in the pin summary.
"""
import argparse
import hashlib
import re
import sys

EDGES = ("west", "south", "east", "north")


def fail(text):
    sys.exit("pin_order: " + text)


def edge_of(box, width, height):
    """Edge that a pin's box touches, and its position along that edge."""
    x0, y0, x1, y1 = box
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 0.5:
        fail("a pin at (%.3f, %.3f) lies on no edge" % (centre_x, centre_y))
    position = centre_y if edge in ("west", "east") else centre_x
    return edge, position


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        fail("%s has no UNITS, DIEAREA or PINS section" % path)
    dbu = float(units.group(1))
    x_lo, y_lo, x_hi, y_hi = [int(v) / dbu for v in die.groups()]
    width, height = x_hi - x_lo, y_hi - y_lo
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail("%s: PINS says %s, %d entries read" % (path, section.group(1), len(entries)))
    pins = []
    for entry in entries:
        name = entry.split()[0].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry) or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            fail("%s: pin %s has no layer shape or no placement" % (path, name))
        rx0, ry0, rx1, ry1 = [int(v) for v in layer.groups()[1:]]
        px, py = int(place.group(1)), int(place.group(2))
        orient = place.group(3)
        # Pin shapes of a placed DEF are turned by the pin's orientation.
        if orient in ("N", "FN"):
            box = (rx0, ry0, rx1, ry1)
        elif orient in ("S", "FS"):
            box = (-rx1, -ry1, -rx0, -ry0)
        elif orient in ("E", "FE"):
            box = (ry0, -rx1, ry1, -rx0)
        elif orient in ("W", "FW"):
            box = (-ry1, rx0, -ry0, rx1)
        else:
            fail("%s: pin %s has orientation %s" % (path, name, orient))
        box = [(px + box[0]) / dbu - x_lo, (py + box[1]) / dbu - y_lo,
               (px + box[2]) / dbu - x_lo, (py + box[3]) / dbu - y_lo]
        edge, position = edge_of(box, width, height)
        pins.append((name, edge, layer.group(1), position))
    macros = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if components:
        for match in re.finditer(r"^\s*- (\S+) fakeram7_64x256 \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                                 components.group(1), re.M):
            macros.append((match.group(1), int(match.group(2)) / dbu - x_lo))
    return width, height, pins, sorted(macros, key=lambda item: item[1])


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail("%s has no SIZE" % path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END (\S+)\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shape = re.search(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if not shape:
            fail("%s: pin %s has no rectangle" % (path, name))
        box = [float(v) for v in shape.groups()[1:]]
        edge, position = edge_of(box, width, height)
        pins.append((name.replace("\\", ""), edge, shape.group(1), position))
    if not pins:
        fail("%s holds no signal pin" % path)
    return width, height, pins, []


def read_table(path):
    width = height = None
    pins = []
    macros = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if line[0] == "die" and len(line) == 3:
            width, height = float(line[1]), float(line[2])
        elif line[0] == "west_end" and len(line) == 2:
            pass
        elif line[0] == "macro" and len(line) == 3:
            macros.append((line[1], float(line[2])))
        elif line[0] == "pin" and len(line) == 5 and line[2] in EDGES:
            pins.append((line[1], line[2], line[3], float(line[4])))
        else:
            fail("%s line %d is not a die, macro or pin line" % (path, number))
    if width is None or not pins:
        fail("%s has no die line or no pins" % path)
    return width, height, pins, macros


def read(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".lef"):
        return read_lef(path)
    return read_table(path)


def by_edge(pins):
    edges = {edge: [] for edge in EDGES}
    for name, edge, layer, position in pins:
        edges[edge].append((position, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def table(args):
    width, height, pins, macros = read_def(args.source)
    digest = hashlib.sha256(open(args.source, "rb").read()).hexdigest()
    with open(args.output, "w") as out:
        out.write("# Generated by scripts/pin_order.py table from %s, sha256 %s\n" % (args.source, digest))
        out.write("# Signal pins by edge in order, with the west end and the macros' west edges (um from the south-west corner)\n")
        out.write("die %.3f %.3f\n" % (width, height))
        out.write("west_end %.3f\n" % args.west_end)
        for name, x in macros:
            out.write("macro %s %.3f\n" % (name, x))
        for edge in EDGES:
            for name, pin_edge, layer, position in sorted((p for p in pins if p[1] == edge), key=lambda p: p[3]):
                out.write("pin %s %s %s %.3f\n" % (name, pin_edge, layer, position))
    print("pin_order: %d pins of %s in %s" % (len(pins), args.source, args.output))


def compare(args):
    first = by_edge(read(args.first)[2])
    second = by_edge(read(args.second)[2])
    misses = 0
    for edge in EDGES:
        a, b = first[edge], second[edge]
        if a == b:
            if a:
                print("pin_order: %s edge, %d pins in the same order" % (edge, len(a)))
            continue
        misses += 1
        only_a = sorted(set(a) - set(b))
        only_b = sorted(set(b) - set(a))
        if only_a or only_b:
            print("MISS: %s edge: %d pins only in %s (%s), %d only in %s (%s)" % (
                edge, len(only_a), args.first, " ".join(only_a[:4]),
                len(only_b), args.second, " ".join(only_b[:4])))
            continue
        place = next(index for index, (x, y) in enumerate(zip(a, b)) if x != y)
        print("MISS: %s edge: pin %d of %d is %s in %s and %s in %s" % (
            edge, place + 1, len(a), a[place], args.first, b[place], args.second))
    if misses:
        print("pin_order: FAIL, %d edges differ" % misses)
        sys.exit(1)
    print("pin_order: PASS, %d pins" % sum(len(names) for names in first.values()))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    maker = commands.add_parser("table")
    maker.add_argument("source")
    maker.add_argument("--west-end", type=float, required=True)
    maker.add_argument("-o", "--output", required=True)
    checker = commands.add_parser("compare")
    checker.add_argument("first")
    checker.add_argument("second")
    args = parser.parse_args()
    table(args) if args.command == "table" else compare(args)


if __name__ == "__main__":
    main()
