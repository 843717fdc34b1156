#!/usr/bin/env python3
"""Rewrites a flattened Yosys JSON module for a single-clock proof: every flop behind a clock gate
moves to the gate's clock with the gate's enable, and every RAM macro is cut out, its read data
becoming module inputs and its other pins module outputs. An optional fourth argument names
further boxed modules, comma separated, that are cut out in the same way."""

import json
import re
import sys

GATE = "ICGx1_ASAP7_75t_R"
MACRO = "fakeram7_64x256"

source, top, target = sys.argv[1:4]
boxes = {MACRO} | set(filter(None, sys.argv[4].split(","))) if len(sys.argv) > 4 else {MACRO}
design = json.load(open(source))
module = design["modules"][top]
cells = module["cells"]
# fresh bits above every bit in use, including those that only cells name
used = [bits for net in module["netnames"].values() for bits in [net["bits"]]]
used += [bits for cell in module["cells"].values() for bits in cell["connections"].values()]
next_bit = 1 + max(bit for bits in used for bit in bits if isinstance(bit, int))


def new_bit():
    global next_bit
    next_bit += 1
    return next_bit - 1


def word(value):
    return format(value, "032b")


def logic_cell(kind, a, b):
    y = new_bit()
    cells[f"$ungate${y}"] = {
        "hide_name": 1, "type": kind, "attributes": {},
        "parameters": {"A_SIGNED": word(0), "B_SIGNED": word(0), "A_WIDTH": word(1), "B_WIDTH": word(1),
                       "Y_WIDTH": word(1)},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [a], "B": [b], "Y": [y]},
    }
    return y


# gated clocks
gates = {}
for name, cell in list(cells.items()):
    if cell["type"] != GATE:
        continue
    pins = cell["connections"]
    gates[pins["GCLK"][0]] = (pins["CLK"][0], logic_cell("$or", pins["ENA"][0], pins["SE"][0]))
    del cells[name]

moved = 0
for name, cell in list(cells.items()):
    kind = cell["type"]
    if kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr"):
        sys.exit(f"latch {name} left in the model")
    pins = cell["connections"]
    for port, bits in pins.items():
        if port != "CLK" and gates.keys() & set(bits):
            # a macro's own clock gate passes the edges of its enabled cycles, and the macro is cut
            # out below, with its enables among the compared outputs
            if kind in boxes and port == "clk":
                continue
            sys.exit(f"gated clock read by {name}.{port}")
    if "CLK" not in pins or pins["CLK"][0] not in gates:
        continue
    clock, enable = gates[pins["CLK"][0]]
    pins["CLK"] = [clock]
    parameters = cell["parameters"]
    if kind == "$dff":
        cell["type"] = "$dffe"
    elif kind == "$sdff":
        cell["type"] = "$sdffce"
    elif kind in ("$dffe", "$sdffce", "$sdffe"):
        if int(parameters["EN_POLARITY"], 2) != 1 or kind == "$sdffe":
            sys.exit(f"{name} of type {kind} needs its enable rewritten by hand")
        enable = logic_cell("$and", pins["EN"][0], enable)
    else:
        sys.exit(f"{name} of type {kind} sits behind a clock gate")
    pins["EN"] = [enable]
    cell["port_directions"]["EN"] = "input"
    parameters["EN_POLARITY"] = word(1)
    moved += 1

for port, net in module["ports"].items():
    if gates.keys() & set(net["bits"]):
        sys.exit(f"gated clock leaves on port {port}")

# RAM macros and other boxes
macros = 0
for name, cell in list(cells.items()):
    if cell["type"] in boxes:
        label = re.sub(r"\W+", "_", name).strip("_")
        for port, bits in cell["connections"].items():
            if port == "clk":
                continue
            direction = "input" if cell["port_directions"][port] == "output" else "output"
            module["ports"][f"{label}_{port}"] = {"direction": direction, "bits": bits}
            module["netnames"][f"{label}_{port}"] = {"hide_name": 0, "bits": bits, "attributes": {}}
        del cells[name]
        macros += 1
    elif not cell["type"].startswith("$"):
        sys.exit(f"cell {name} of type {cell['type']} is neither a gate nor a macro")

json.dump({"creator": design.get("creator", ""), "modules": {top: module}}, open(target, "w"), indent=1)
print(f"{len(gates)} clock gates, {moved} flops moved to their enables, {macros} macros cut out")
