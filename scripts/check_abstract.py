#!/usr/bin/env python3
"""Checks an abstract LEF against its DEF: size, signal pins, and supply pins on the top supply layer."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", required=True, help="layer that every supply pin must have shapes on")
    args = parser.parse_args()

    lef = open(args.lef).read()
    text = open(args.def_path).read()
    misses = []

    # Size
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.M)
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / scale for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    if not size:
        misses.append("the abstract has no SIZE")
    elif abs(float(size.group(1)) - (die[2] - die[0])) > 1e-3 or abs(float(size.group(2)) - (die[3] - die[1])) > 1e-3:
        misses.append(f"SIZE {size.group(1)} x {size.group(2)} differs from the die {die[2] - die[0]} x {die[3] - die[1]}")

    # Pins of the abstract and of the DEF
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", match.group(2), re.M)
        layers = collections.Counter()
        layer = None
        for keyword, value in re.findall(r"^\s*(LAYER|RECT|POLYGON)\s+(\S+)", match.group(2), re.M):
            if keyword == "LAYER":
                layer = value
            else:
                layers[layer] += 1
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", layers)
    section = text[text.index("\nPINS"):text.index("END PINS")]
    ports = {name.replace("\\", ""): use for name, use in
             re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(?:\s+\+\s+SPECIAL)?[^;]*?\+\s+USE\s+(\w+)", section, re.M | re.S)}
    if not ports:
        misses.append(f"no pins found in {args.def_path}")
    for name in sorted(set(ports) - set(pins)):
        misses.append(f"{name} is a pin of the DEF but not of the abstract")
    for name in sorted(set(pins) - set(ports)):
        misses.append(f"{name} is a pin of the abstract but not of the DEF")

    # Supply pins
    supplies = {name: value for name, value in pins.items() if value[0] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(value[0] == use for value in supplies.values()):
            misses.append(f"the abstract has no {use} pin")
    for name, (use, layers) in sorted(supplies.items()):
        shapes = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
        print(f"check_abstract: {name} ({use}) has shapes {shapes}")
        if not layers.get(args.layer):
            misses.append(f"supply pin {name} has no shape on {args.layer}")

    signals = sum(1 for use, _ in pins.values() if use not in ("POWER", "GROUND"))
    print(f"check_abstract: {signals} signal pins and {len(supplies)} supply pins in {args.lef}")
    for miss in misses:
        print(f"check_abstract: MISS {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
