#!/usr/bin/env python3
"""Cuts the named registers of a flattened Yosys JSON module: each register's output becomes a
module input (shared by both sides of a miter) and its next value a module output (compared).
Both sides start from the same state, so equal next values for any shared state keep the two
register sets equal in every cycle."""

import json
import re
import sys

source, top, pattern, keep, target = sys.argv[1:6]
design = json.load(open(source))
module = design["modules"][top]
names = {}
aliases = {}
for netname, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
    for index, bit in enumerate(net["bits"]):
        names.setdefault(bit, (netname, index, net.get("hide_name", 0)))
        if not net.get("hide_name", 0):
            aliases.setdefault(bit, []).append(netname)
# fresh bits above every bit in use, including those that only cells name
used = [bits for net in module["netnames"].values() for bits in [net["bits"]]]
used += [bits for cell in module["cells"].values() for bits in cell["connections"].values()]
next_bit = 1 + max(bit for bits in used for bit in bits if isinstance(bit, int))

cut = 0
for name, cell in module["cells"].items():
    if "Q" not in cell["connections"]:
        continue
    bits = cell["connections"]["Q"]
    labels = [names.get(bit) for bit in bits]
    if any(label is None or label[2] for label in labels):
        if any(label and not label[2] and re.match(pattern, label[0]) for label in labels):
            sys.exit(f"register {name} has output bits without a name")
        continue
    if not all(re.match(pattern, label[0]) for label in labels):
        continue
    # kept under any of its names, because the first one can be a port of another unit
    if any(re.match(keep, alias) for bit in bits for alias in aliases.get(bit, [])):
        continue
    fresh = list(range(next_bit, next_bit + len(bits)))
    next_bit += len(bits)
    cell["connections"]["Q"] = fresh
    for bit, new, (netname, index, _) in zip(bits, fresh, labels):
        port = re.sub(r"\W+", "_", f"{netname}_{index}")
        if f"cut_{port}" in module["ports"]:
            sys.exit(f"two register bits named {port}")
        module["ports"][f"cut_{port}"] = {"direction": "input", "bits": [bit]}
        module["ports"][f"next_{port}"] = {"direction": "output", "bits": [new]}
    cut += len(bits)

if cut == 0:
    sys.exit(f"no register matches {pattern}")
json.dump(design, open(target, "w"), indent=1)
print(f"{cut} register bits cut")
