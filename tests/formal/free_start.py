#!/usr/bin/env python3
"""Gives a flattened Yosys JSON module of the rank gate proof a free start with reset first: an
instance of start_window loads every register with a value from a module input in cycle 0, holds
rst high for the next cycles and passes the outputs only from the first cycle after that, zero
before. Registers of the same name on both sides of the miter take the same input, so the two
sides power up alike. A register without a net name is named by its cell."""

import json
import re
import sys


def new_bits(count):
    global next_bit
    next_bit += count
    return list(range(next_bit - count, next_bit))


def word(value):
    return format(value, "032b")


def add_cell(kind, parameters, connections, directions):
    name = f"$free_start${next_bit}"
    cells[name] = {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
                   "port_directions": directions, "connections": connections}


def gate(kind, a, b):
    y = new_bits(1)
    add_cell(kind, {"A_SIGNED": word(0), "B_SIGNED": word(0), "A_WIDTH": word(1), "B_WIDTH": word(1),
                    "Y_WIDTH": word(1)}, {"A": [a], "B": [b], "Y": y},
             {"A": "input", "B": "input", "Y": "output"})
    return y[0]


def mux(select, low, high):
    y = new_bits(len(low))
    add_cell("$mux", {"WIDTH": word(len(low))}, {"A": low, "B": high, "S": [select], "Y": y},
             {"A": "input", "B": "input", "S": "input", "Y": "output"})
    return y


def inverse(a):
    y = new_bits(1)
    add_cell("$not", {"A_SIGNED": word(0), "A_WIDTH": word(1), "Y_WIDTH": word(1)}, {"A": [a], "Y": y},
             {"A": "input", "Y": "output"})
    return y[0]


def first_free_bit(module):
    used = [net["bits"] for net in module["netnames"].values()]
    used += [net["bits"] for net in module["ports"].values()]
    used += [bits for cell in module["cells"].values() for bits in cell["connections"].values()]
    return 1 + max(bit for bits in used for bit in bits if isinstance(bit, int))


top = sys.argv[1]
sides = [argument.split(":") for argument in sys.argv[2:]]
starts = {}
for side, source, target in sides:
    design = json.load(open(source))
    module = design["modules"][top]
    cells = module["cells"]
    ports = module["ports"]
    names = {}
    named = [(name, {"bits": net["bits"]}) for name, net in ports.items()]
    named += sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0))
    for netname, net in named:
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, (netname, index, net.get("hide_name", 0)))
    next_bit = first_free_bit(module)

    for port in ("clk", "rst"):
        if port not in ports or ports[port]["direction"] != "input" or len(ports[port]["bits"]) != 1:
            sys.exit(f"{top} has no one-bit input {port}")

    # start window in place of the rst pin
    clock = ports["clk"]["bits"][0]
    rst_pin = new_bits(1)[0]
    rst_core = ports["rst"]["bits"][0]
    power_up, check = new_bits(2)
    cells["start_window"] = {
        "hide_name": 0, "type": "start_window", "attributes": {}, "parameters": {},
        "port_directions": {"clk": "input", "rst_pin": "input", "power_up": "output", "rst": "output",
                            "check": "output"},
        "connections": {"clk": [clock], "rst_pin": [rst_pin], "power_up": [power_up], "rst": [rst_core],
                        "check": [check]},
    }
    ports["rst"] = {"direction": "input", "bits": [rst_pin]}
    module["netnames"]["rst"] = {"hide_name": 0, "bits": [rst_pin], "attributes": {}}
    module["netnames"]["start_rst"] = {"hide_name": 0, "bits": [rst_core], "attributes": {}}
    module["netnames"]["start_power_up"] = {"hide_name": 0, "bits": [power_up], "attributes": {}}
    module["netnames"]["start_check"] = {"hide_name": 0, "bits": [check], "attributes": {}}

    # every register loads its start value in cycle 0
    shared = own = 0
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        if "Q" not in pins or name == "start_window":
            continue
        kind = cell["type"]
        if kind not in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"):
            sys.exit(f"register {name} of type {kind} is not handled")
        start = []
        for index, bit in enumerate(pins["Q"]):
            label = names.get(bit)
            if label and not label[2]:
                port = "start_" + re.sub(r"\W+", "_", f"{label[0]}_{label[1]}")
                shared += 1
            else:
                # the number that ends a cell name differs between the sides
                port = "start_" + re.sub(r"\W+", "_", re.sub(r"\$\d+$", "", name) + f"_{index}")
                own += 1
            if port in ports:
                port = f"start_{side}_{next_bit}"
                print(f"{name} bit {index} starts from an input of its own side")
            ports[port] = {"direction": "input", "bits": new_bits(1)}
            start += ports[port]["bits"]
        parameters = cell["parameters"]
        pins["D"] = mux(power_up, pins["D"], start)
        if "EN" in pins:
            if int(parameters["EN_POLARITY"], 2) != 1:
                sys.exit(f"{name} has a low enable")
            pins["EN"] = [gate("$or", pins["EN"][0], power_up)]
        if "SRST" in pins:
            if int(parameters["SRST_POLARITY"], 2) != 1:
                sys.exit(f"{name} has a low reset")
            pins["SRST"] = [gate("$and", pins["SRST"][0], inverse(power_up))]

    # outputs pass from the first cycle after the start window
    for port, net in ports.items():
        if net["direction"] == "output":
            zero = ["0"] * len(net["bits"])
            module["netnames"][f"{port}_unchecked"] = {"hide_name": 0, "bits": net["bits"], "attributes": {}}
            net["bits"] = mux(check, zero, net["bits"])
            module["netnames"][port] = {"hide_name": 0, "bits": net["bits"], "attributes": {}}

    starts[side] = (design, target)
    print(f"{side}: {shared} register bits start from inputs named by their nets, {own} by their cells")

# a register of one side only leaves its start input unused on the other
for side, (design, target) in starts.items():
    module = design["modules"][top]
    next_bit = first_free_bit(module)
    for other, (other_design, _) in starts.items():
        for port, net in other_design["modules"][top]["ports"].items():
            if port.startswith("start_") and port not in module["ports"]:
                module["ports"][port] = {"direction": "input", "bits": new_bits(len(net["bits"]))}
    json.dump(design, open(target, "w"), indent=1)
