#!/usr/bin/env python3
"""Writes yosys rename commands that name the outputs of every cell reading pin_count after the
cell's source position, so that the original and the mutant name pin_side's ports alike."""

import json
import re
import sys

design = json.load(open(sys.argv[1]))
module = design["modules"]["tsu_input_stage"]
count_bits = set(module["netnames"]["pin_count"]["bits"])
names = {}
for netname, net in module["netnames"].items():
    for bit in net["bits"]:
        names.setdefault(bit, netname)

seen = set()
for cell_name, cell in module["cells"].items():
    directions = cell.get("port_directions", {})
    inputs = [bit for port, bits in cell["connections"].items() if directions.get(port) == "input" for bit in bits]
    if not count_bits.intersection(inputs):
        continue
    match = re.search(r":(\d+)\.(\d+)-", cell["attributes"].get("src", ""))
    if not match:
        sys.exit(f"no source position for {cell_name}")
    for port, bits in cell["connections"].items():
        if directions.get(port) != "output":
            continue
        wire = names[bits[0]]
        if not wire.startswith("$"):
            continue
        constant = "".join(str(bit) for bit in reversed(cell["connections"].get("B", [])) if bit in ("0", "1"))
        new = f"pin_reader_{match.group(1)}_{match.group(2)}_{constant or 'x'}_{port}"
        if new in seen:
            sys.exit(f"two readers at {new}")
        seen.add(new)
        print(f"rename {wire} {new}")
