#!/usr/bin/env python3
"""Global-route congestion map of a layout: draws the router's heat map cells
(CSV from flow/tsu/congestion_picture.tcl, usage in percent of the tracks of a
cell) over the outline with the macros, and sums them up by region: the west
end, the band under the macros, the channels beside the macros and the macro
tops (where M1 to M4 are taken by the macros, so a cell's usage counts the
tracks above them).

congestion_map.py CSV DEF --west-end UM --png OUT.png
"""
import argparse
import csv
import re
import struct
import sys
import zlib

# fakeram7_64x256's outline (um)
MACRO_WIDTH = 33.25
MACRO_HEIGHT = 46.8
COLOURS = [(0, (40, 40, 120)), (40, (40, 120, 200)), (60, (60, 180, 90)),
           (80, (240, 220, 60)), (90, (250, 140, 40)), (100, (220, 30, 30))]


def colour(value):
    for (low, first), (high, second) in zip(COLOURS, COLOURS[1:]):
        if value <= high:
            share = max(0.0, (value - low) / (high - low))
            return tuple(int(a + share * (b - a)) for a, b in zip(first, second))
    return COLOURS[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("csv")
    parser.add_argument("def_file")
    parser.add_argument("--west-end", type=float, required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit("congestion_map: %s has no UNITS or DIEAREA" % args.def_file)
    dbu = float(units.group(1))
    width, height = int(die.group(3)) / dbu, int(die.group(4)) / dbu
    macros = []
    for match in re.finditer(r"^\s*- \S+ fakeram7_64x256 \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        macros.append((int(match.group(1)) / dbu, int(match.group(2)) / dbu))
    if len(macros) != 7:
        sys.exit("congestion_map: %d macros in %s, 7 expected" % (len(macros), args.def_file))
    macro_y = min(y for _, y in macros)

    cells = []
    with open(args.csv) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 5:
            sys.exit("congestion_map: %s has no x0,y0,x1,y1,value header" % args.csv)
        for row in reader:
            try:
                cells.append(tuple(float(v) for v in row))
            except ValueError:
                sys.exit("congestion_map: unparsed line in %s: %s" % (args.csv, ",".join(row)))
    if not cells:
        sys.exit("congestion_map: %s holds no cells" % args.csv)

    columns, rows = int(width * args.scale) + 1, int(height * args.scale) + 1
    pixels = [[255] * (3 * columns) for _ in range(rows)]
    regions = {"west end": [], "band under the macros": [], "channels": [], "over the macros": []}
    for x0, y0, x1, y1, value in cells:
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        if centre_x < args.west_end:
            regions["west end"].append(value)
        elif centre_y < macro_y:
            regions["band under the macros"].append(value)
        elif any(macro_x <= centre_x <= macro_x + MACRO_WIDTH for macro_x, _ in macros):
            regions["over the macros"].append(value)
        else:
            regions["channels"].append(value)
        red, green, blue = colour(value)
        for row in range(int(y0 * args.scale), min(rows, int(y1 * args.scale) + 1)):
            line = pixels[rows - 1 - row]
            for column in range(int(x0 * args.scale), min(columns, int(x1 * args.scale) + 1)):
                line[3 * column:3 * column + 3] = (red, green, blue)
    # Macro outlines in black
    for macro_x, my in macros:
        box = (macro_x, my, macro_x + MACRO_WIDTH, min(height, my + MACRO_HEIGHT))
        for x in range(int(box[0] * args.scale), min(columns, int(box[2] * args.scale) + 1)):
            for y in (box[1], box[3]):
                row = min(rows - 1, max(0, rows - 1 - int(y * args.scale)))
                pixels[row][3 * x:3 * x + 3] = (0, 0, 0)
        for y in range(int(box[1] * args.scale), min(rows, int(box[3] * args.scale) + 1)):
            for x in (box[0], box[2]):
                column = min(columns - 1, int(x * args.scale))
                pixels[rows - 1 - y][3 * column:3 * column + 3] = (0, 0, 0)
    write_png(args.png, columns, rows, pixels)

    print("Global-route congestion by region: cells of the router's heat map, usage in % of tracks")
    print("%-24s %7s %7s %7s %7s %7s" % ("region", "cells", "mean", "max", ">=80%", ">=100%"))
    for name, values in regions.items():
        if not values:
            print("%-24s %7d" % (name, 0))
            continue
        print("%-24s %7d %7.1f %7.1f %7d %7d" % (name, len(values), sum(values) / len(values), max(values),
                                                 sum(v >= 80 for v in values), sum(v >= 100 for v in values)))
    print("colours: blue below 40%%, green 60%%, yellow 80%%, orange 90%%, red 100%% and over; %s" % args.png)


if __name__ == "__main__":
    main()
