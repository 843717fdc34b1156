#!/usr/bin/env python3
"""Worst static drop of each supply net by region of the floorplan (the west
end, the band under the macros, the macro row), from the voltage files of the
sign-off ir check, in mV, in % of the check's supply and in % of the SS supply.

ir_regions.py IR_DIR DEF --west-end UM [--ss-volts 0.63]
"""
import argparse
import csv
import os
import re
import sys


def fail(text):
    sys.exit("ir_regions: " + text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("ir_dir")
    parser.add_argument("def_file")
    parser.add_argument("--west-end", type=float, required=True)
    parser.add_argument("--ss-volts", type=float, default=0.63)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("%s has no UNITS" % args.def_file)
    dbu = float(units.group(1))
    rows = [int(m.group(1)) / dbu for m in
            re.finditer(r"^\s*- \S+ fakeram7_64x256 \+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \)", text, re.M)]
    if len(rows) != 7:
        fail("%d macros in %s, 7 expected" % (len(rows), args.def_file))
    macro_y = min(rows)

    print("Static drop by region (worst pin of each region; %s)" % args.ir_dir)
    print("%-5s %-24s %7s %9s %9s %9s" % ("net", "region", "pins", "drop mV", "% check", "%% of %.2f V" % args.ss_volts))
    for net in ("VDD", "VSS"):
        script = os.path.join(args.ir_dir, "%s.tcl" % net)
        voltages = os.path.join(args.ir_dir, "%s.voltage.csv" % net)
        if not (os.path.exists(script) and os.path.exists(voltages)):
            fail("the ir check left no %s.tcl or %s.voltage.csv in %s" % (net, net, args.ir_dir))
        supply = re.search(r'set ::so::volts "([0-9.]+)"', open(script).read())
        if not supply:
            fail("no supply voltage in %s" % script)
        supply = float(supply.group(1))
        worst = {"west end": [0, 0.0], "band under the macros": [0, 0.0], "macro row": [0, 0.0]}
        with open(voltages) as handle:
            for row in csv.DictReader(handle):
                try:
                    x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    fail("unparsed line in %s: %s" % (voltages, row))
                drop = volts if net == "VSS" else supply - volts
                region = "west end" if x < args.west_end else ("band under the macros" if y < macro_y else "macro row")
                worst[region][0] += 1
                worst[region][1] = max(worst[region][1], drop)
        if not sum(count for count, _ in worst.values()):
            fail("%s holds no pin" % voltages)
        for region, (count, drop) in worst.items():
            print("%-5s %-24s %7d %9.2f %9.2f %9.2f" % (net, region, count, 1000 * drop, 100 * drop / supply,
                                                       100 * drop / args.ss_volts))
    print("check supply %.2f V (the sign-off command's ir check); SS supply %.2f V" % (supply, args.ss_volts))


if __name__ == "__main__":
    main()
