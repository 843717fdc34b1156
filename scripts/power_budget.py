#!/usr/bin/env python3
"""Workload power of a sign-off run by cause, with the activity figures that bound what each cause could save."""
import argparse
import collections
import gzip
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
WORKLOAD = re.compile(r"^(\w+): (\d+) cycles, (\d+) descriptors, (\d+) errors$")
ENERGY = re.compile(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]*)\"")
MACRO_COUNTS = re.compile(r"^macros: (\d+) reads and (\d+) writes seen")
FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}
HOLD_NAME = re.compile(r"hold[0-9].*")
REPAIR_NAMES = [("repair buffers", re.compile(r"(rebuffer|load_slew|split|wire)\d+")),
                ("port buffers", re.compile(r"(input|output)\d+")),
                ("scan-in buffers", re.compile(r"scan_in_\d+_buffer"))]
TOP_GROUPS = 25
FREE_RUNNING_CELL = "SDFHx1_ASAP7_75t_R"
LOW_CHANGE = 0.10
TOLERANCE = 0.001


def fail(text):
    print(f"power_budget: {text}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def flavour(cell):
    return next((name for suffix, name in FLAVOURS.items() if cell.endswith(suffix)), None)


def untcl(text):
    return re.sub(r"\\(.)", r"\1", text)


def is_repeater(cell):
    return re.match(r"(BUF|INV|HB)", cell) is not None


def strip_indices(name):
    return re.sub(r"\[[^\]]*\]", "", name)


# Run folder

def read_report(run):
    report = json.load(open(need(f"{run}/report.json")))
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{run}/report.json has no figure {key}")
    return report, figures


def layout_digest(run, report, def_path):
    """Digest of the DEF that the run read; a DEF that is given must be that one."""
    inputs = report.get("inputs", {})
    # An ECO's run also reads the base's final DEF (its frozen start), so a
    # given DEF is looked up by its own path first.
    if def_path and def_path in inputs:
        if unit_map.sha256(need(def_path)) != inputs[def_path]:
            fail(f"the sign-off run in {run} was not made on {def_path}")
        return inputs[def_path]
    digests = [value for path, value in inputs.items() if path.endswith("final/tsu.def")]
    if len(digests) != 1:
        fail(f"{run}/report.json names no single final DEF among its inputs")
    if def_path and unit_map.sha256(need(def_path)) != digests[0]:
        fail(f"the sign-off run in {run} was not made on {def_path}")
    return digests[0]


def read_power_script(run):
    script = open(need(f"{run}/power/power.tcl")).read()
    listed = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not listed:
        fail(f"no Liberty list in {run}/power/power.tcl")
    libraries = []
    for path in re.findall(r'"([^"]+)"', listed.group(1)):
        if not os.path.isfile(path):
            path = os.path.join(run, "power", os.path.basename(path))
        libraries.append(need(path))
    corners = sorted(set(re.findall(r"_(SS|TT|FF)_nldm", listed.group(1))))
    if len(corners) != 1:
        fail(f"no single corner in {run}/power/power.tcl")
    return libraries, corners[0]


def read_instance_power(run):
    path = need(f"{run}/power/instances.tsv")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"unexpected columns in {path}: {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} cannot be read: {line.strip()[:100]}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(1.0, abs(values[3])):
                fail(f"{path} line {number} cannot be read, its parts do not add up to its total")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_activity(run):
    path = need(f"{run}/activity/activity.tcl")
    activity = {}
    applying = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            found = ACTIVITY.match(line)
            if found and not applying:
                try:
                    activity[untcl(found.group(1))] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    fail(f"{path} line {number} cannot be read: {line[:100]}")
                continue
            # The file ends with the loop that applies the table
            if line.startswith("foreach ") and activity:
                applying = True
            if not applying:
                fail(f"{path} line {number} cannot be read: {line[:100]}")
    if not applying:
        fail(f"{path} ends before the loop that applies it")
    return activity


def read_run_log(run):
    path = need(f"{run}/activity/run.log")
    workload = macros = None
    for line in open(path):
        line = line.strip()
        if line.startswith("macros:"):
            macros = MACRO_COUNTS.match(line)
            if not macros:
                fail(f"{path}: cannot read '{line}'")
        elif re.match(r"\w+: \d+ cycles", line):
            workload = WORKLOAD.match(line)
            if not workload:
                fail(f"{path}: cannot read '{line}'")
    if not workload or not macros:
        fail(f"{path} has no workload or macro count line")
    return {"test": workload.group(1), "cycles": int(workload.group(2)), "descriptors": int(workload.group(3)),
            "errors": int(workload.group(4)), "reads": int(macros.group(1)), "writes": int(macros.group(2))}


def clock_pin_energy(libraries, cell, pin):
    """Mean of the rise and fall energy on a macro's clock pin, in pJ."""
    for path in libraries:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
        if not start:
            continue
        found = re.compile(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)").search(text, start.end())
        if not found:
            break
        after = re.compile(r"\b(pin|bus|cell)\s*\(").search(text, found.end())
        block = text[found.end():after.start() if after else len(text)]
        values = [float(value) for table in ENERGY.findall(block) for value in table.split(",")]
        if values:
            return sum(values) / len(values)
        break
    fail(f"no clock pin energy for {cell}/{pin} in the Liberty files")


# Netlist

def connect(instances, library):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = library[cell]["directions"]
        for pin, nets in pins.items():
            for net in nets:
                if directions.get(pin) == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def output_net(instances, library, name, pin=None):
    cell, pins = instances[name]
    nets = [net for each, nets in pins.items() if (pin is None and library[cell]["directions"].get(each) == "output")
            or each == pin for net in nets]
    if len(nets) != 1:
        fail(f"{name} ({cell}) has {len(nets)} output nets")
    return nets[0]


def trace_clocks(instances, library, drivers, loads):
    """Clock ports, and every buffer and clock gate below them with its level and its gate (None if ungated)."""
    ports = set()
    for name, (cell, pins) in instances.items():
        for pin in library[cell]["clocks"]:
            if pin not in pins or "ICG" in cell and pin != "CLK":
                continue
            net = pins[pin][0]
            for _ in range(100):
                driver = drivers.get(net)
                if driver is None:
                    ports.add(net)
                    break
                upper, upper_pin = driver
                upper_cell, upper_pins = instances[upper]
                if "ICG" in upper_cell:
                    net = upper_pins["CLK"][0]
                elif is_repeater(upper_cell):
                    net = next(nets[0] for each, nets in upper_pins.items() if each != upper_pin)
                else:
                    fail(f"the clock pin {name}/{pin} is driven by {upper} ({upper_cell}), not by a buffer or clock gate")
            else:
                fail(f"the clock pin {name}/{pin} is more than 100 cells below any port")
    tree = {}
    sinks = {}
    for port in sorted(ports):
        waiting = [(port, 0, None)]
        while waiting:
            net, level, gate = waiting.pop()
            for name, pin in loads[net]:
                cell = instances[name][0]
                if "ICG" in cell and pin == "CLK":
                    tree[name] = {"port": port, "level": level + 1, "gate": gate, "kind": "gate"}
                    waiting.append((output_net(instances, library, name, "GCLK"), 0, name))
                elif pin in library[cell]["clocks"]:
                    sinks[name] = {"port": port, "gate": gate, "driver": drivers[net][0] if net in drivers else None}
                elif is_repeater(cell):
                    tree[name] = {"port": port, "level": level + 1, "gate": gate, "kind": "buffer"}
                    waiting.append((output_net(instances, library, name), level + 1, gate))
                else:
                    fail(f"the clock net {net} reaches {name}/{pin} ({cell}), which is not a clock pin")
    return sorted(ports), tree, sinks


def unit_of(name, units, instances):
    """Second-level unit of a cell, as u_plane_path.u_lane0, without generate indices."""
    unit = units[name]
    parts = unit.split(".")
    if len(parts) > 1 and unit in instances:
        unit = parts[0]
    return strip_indices(unit)


# Budget

class Budget:
    def __init__(self):
        self.sections = []

    def table(self, title, header, rows, note=""):
        self.sections.append({"title": title, "header": header, "rows": rows, "note": note})


def power_columns(values):
    return {"internal_mw": values[0], "switching_mw": values[1], "leakage_mw": values[2], "total_mw": values[3]}


def add(total, values):
    for column in range(4):
        total[column] += values[column]


def build(args):
    run = os.path.abspath(args.run)
    report, figures = read_report(run)
    layout = layout_digest(run, report, args.def_path)
    libraries, corner = read_power_script(run)
    power = read_instance_power(run)
    activity = read_activity(run)
    workload = read_run_log(run)

    library = unit_map.read_liberty(libraries)
    instances = unit_map.read_netlist(need(args.netlist or f"{run}/layout/final.v"), args.top)
    unknown = sorted({cell for cell, _ in instances.values() if cell not in library})
    if unknown:
        fail(f"cells missing from the Liberty files: {', '.join(unknown[:10])}")
    for name in instances:
        if name not in power:
            fail(f"{name} of the netlist is not in the power table")
    physical = {}
    for name, (cell, values) in power.items():
        if name not in instances:
            if cell in library or any(values):
                fail(f"{name} ({cell}) of the power table is not in the netlist")
            physical[name] = values
    drivers, loads = connect(instances, library)
    ports, tree, sinks = trace_clocks(instances, library, drivers, loads)
    units = unit_map.assign_units(instances, library, 2)

    # Clock periods from the ports' activity
    seconds = figures["workload_ns"] * 1e-9
    edges = {}
    for port in ports:
        if port not in activity or activity[port][0] <= 0:
            fail(f"no activity on the clock port {port}")
        edges[port] = activity[port][0]
    main_clock = max(ports, key=lambda port: sum(1 for sink in sinks.values() if sink["port"] == port))
    cycles = {port: edges[port] * seconds / 2 for port in ports}

    def density(pin):
        if pin not in activity:
            fail(f"no activity for {pin}")
        return activity[pin]

    def clock_share(name, pin, port):
        return density(f"{name}.{pin}")[0] / edges[port]

    def change_share(name, port):
        cell = instances[name][0]
        outputs = [pin for pin in instances[name][1] if library[cell]["directions"].get(pin) == "output"]
        if not outputs:
            fail(f"{name} ({cell}) has no connected output")
        return max(density(f"{name}.{pin}")[0] for pin in outputs) / (edges[port] / 2)

    # Cause of every instance
    cause = {}
    for name, (cell, pins) in instances.items():
        info = library[cell]
        if flavour(cell) is None:
            cause[name] = "macros"
        elif name in tree:
            cause[name] = "clock tree"
        elif info["state"]:
            cause[name] = "registers"
        elif HOLD_NAME.fullmatch(name):
            if not is_repeater(cell):
                fail(f"{name} is named as a hold buffer but is a {cell}")
            cause[name] = "hold buffers"
        elif cell.startswith("TIE"):
            cause[name] = "tie cells"
        else:
            cause[name] = next((label for label, pattern in REPAIR_NAMES if pattern.fullmatch(name)), "logic")
    for name in physical:
        cause[name] = "fill, tap and decap"

    computed = [sum(values[column] for _, values in power.values()) for column in range(4)]
    added = figures["power_mw"] - computed[3]
    macro_count = sum(1 for value in cause.values() if value == "macros")

    budget = Budget()
    budget.run = run
    budget.header = {"layout": layout[:12], "corner": corner, "workload_ns": figures["workload_ns"],
                     "power_mw": figures["power_mw"], "computed_mw": computed[3], "added_mw": added,
                     "macros": macro_count, "cycles": cycles, "edges": edges, "main_clock": main_clock}

    def share(value):
        return 100 * value / computed[3]

    # Macros
    macro_rows = []
    macro_total = [0.0] * 4
    clock_total = 0.0
    for name in sorted(name for name, value in cause.items() if value == "macros"):
        cell, values = power[name]
        pin = sorted(library[cell]["clocks"])
        if len(pin) != 1:
            fail(f"{name} ({cell}) has no single clock pin")
        port = sinks[name]["port"]
        clock_mw = density(f"{name}.{pin[0]}")[0] * clock_pin_energy(libraries, cell, pin[0]) * 1e-9
        enable = density(f"{name}.ce_in")[1]
        clock_total += clock_mw
        add(macro_total, values)
        macro_rows.append([name, {"clock_pin_mw": clock_mw, "other_internal_mw": values[0] - clock_mw,
                                  "switching_mw": values[1], "leakage_mw": values[2], "total_mw": values[3],
                                  "clock_share": clock_share(name, pin[0], port), "enable_share": enable,
                                  "idle_clock_mw": clock_mw * (1 - enable)}])
    macro_rows.append(["total", {"clock_pin_mw": clock_total, "other_internal_mw": macro_total[0] - clock_total,
                                 "switching_mw": macro_total[1], "leakage_mw": macro_total[2],
                                 "total_mw": macro_total[3],
                                 "idle_clock_mw": sum(row[1]["idle_clock_mw"] for row in macro_rows)}])

    # Clock tree by port, ungated or below a gate, and level
    levels = collections.defaultdict(lambda: [0, [0.0] * 4, collections.Counter()])
    gates = collections.defaultdict(lambda: [0, [0.0] * 4, []])
    for name, node in tree.items():
        if node["kind"] == "gate":
            entry = gates[node["port"]]
            entry[2].append(clock_share(name, "GCLK", node["port"]))
        else:
            region = "ungated" if node["gate"] is None else "below gates"
            kind = "bank buffers" if name.startswith("bank_clkbuf") else f"level {node['level']}"
            entry = levels[(node["port"], region, kind)]
        entry[0] += 1
        add(entry[1], power[name][1])
    for sink in sinks.values():
        if sink["driver"] is not None and sink["driver"] in tree and tree[sink["driver"]]["kind"] == "buffer":
            node = tree[sink["driver"]]
            region = "ungated" if node["gate"] is None else "below gates"
            kind = "bank buffers" if sink["driver"].startswith("bank_clkbuf") else f"level {node['level']}"
            levels[(node["port"], region, kind)][2]["sinks"] += 1
    for name, node in tree.items():
        upper = drivers.get(instances[name][1]["CLK"][0]) if node["kind"] == "gate" else None
        if upper is not None and upper[0] in tree:
            parent = tree[upper[0]]
            region = "ungated" if parent["gate"] is None else "below gates"
            levels[(parent["port"], region, f"level {parent['level']}")][2]["sinks"] += 1

    def level_order(key):
        port, region, kind = key
        return (ports.index(port), region != "ungated", kind == "bank buffers",
                int(kind.split()[1]) if kind.startswith("level") else 0)

    clock_rows = []
    for key in sorted(levels, key=level_order):
        count, values, counter = levels[key]
        clock_rows.append([f"{key[0]} {key[1]} {key[2]}", {"cells": count, **power_columns(values),
                                                           "share_pct": share(values[3]),
                                                           "clock_pins_driven": counter["sinks"]}])
    for port in ports:
        if port in gates:
            count, values, enables = gates[port]
            clock_rows.append([f"{port} clock gates", {"cells": count, **power_columns(values),
                                                       "share_pct": share(values[3]),
                                                       "mean_enable_share": sum(enables) / len(enables)}])
    tree_total = [0.0] * 4
    for name in tree:
        add(tree_total, power[name][1])
    clock_rows.append(["total", {"cells": len(tree), **power_columns(tree_total), "share_pct": share(tree_total[3])}])

    # Ungated tree power apportioned to what it feeds, by clock pins below each buffer
    below = collections.defaultdict(collections.Counter)
    for name, sink in sinks.items():
        kind = "macros" if cause[name] == "macros" else "free-running registers" if sink["gate"] is None else None
        if kind is None:
            continue
        node = sink["driver"]
        while node is not None:
            below[node][kind] += 1
            parent = drivers.get(instances[node][1]["CLK" if tree[node]["kind"] == "gate" else
                                                     next(pin for pin in instances[node][1]
                                                          if library[instances[node][0]]["directions"].get(pin)
                                                          != "output")][0])
            node = parent[0] if parent else None
    for name, node in tree.items():
        if node["kind"] == "gate":
            upper = drivers.get(instances[name][1]["CLK"][0])
            while upper is not None:
                below[upper[0]]["clock gates"] += 1
                pins = instances[upper[0]][1]
                upper = drivers.get(next(nets[0] for pin, nets in pins.items()
                                         if library[instances[upper[0]][0]]["directions"].get(pin) != "output"))
    feeds = collections.Counter()
    for name, node in tree.items():
        total = power[name][1][3]
        if node["kind"] == "gate" or node["gate"] is not None:
            feeds["below clock gates (gates and their subtrees)"] += total
            continue
        counter = below[name]
        pins = sum(counter.values())
        if not pins:
            fail(f"the clock buffer {name} drives no clock pin")
        for kind, count in counter.items():
            feeds[f"ungated tree, share feeding {kind}"] += total * count / pins
    feed_rows = [[kind, {"total_mw": value, "share_pct": share(value)}] for kind, value in sorted(feeds.items())]
    clock_switching = sum(power[name][1][1] for name in tree)
    free_pins = sum(1 for name, sink in sinks.items() if sink["gate"] is None and cause[name] == "registers")
    gated_pins = sum(1 for name, sink in sinks.items() if sink["gate"] is not None)
    feed_rows.append(["of all the above, switching of the clock nets", {"total_mw": clock_switching,
                                                                     "share_pct": share(clock_switching)}])

    # Registers by group
    groups = collections.defaultdict(lambda: {"count": 0, "power": [0.0] * 4, "clock": 0.0, "change": 0.0,
                                              "ports": set(), "gated": 0})
    sums = {"free-running": [0, [0.0] * 4], "gated": [0, [0.0] * 4]}
    for name, kind in cause.items():
        if kind != "registers":
            continue
        cell, values = power[name]
        sink = sinks.get(name)
        if sink is None:
            fail(f"the register {name} has no clock from a port")
        pin = sorted(library[cell]["clocks"])[0]
        group = groups[strip_indices(name.split("$")[0])]
        group["count"] += 1
        add(group["power"], values)
        group["clock"] += clock_share(name, pin, sink["port"])
        group["change"] += change_share(name, sink["port"])
        group["ports"].add(sink["port"])
        group["gated"] += sink["gate"] is not None
        region = "gated" if sink["gate"] is not None else "free-running"
        sums[region][0] += 1
        add(sums[region][1], values)
    ordered = sorted(groups, key=lambda group: -groups[group]["power"][3])
    register_rows = []
    for group in ordered[:args.groups]:
        entry = groups[group]
        register_rows.append([group, {"registers": entry["count"], "clock": "/".join(sorted(entry["ports"])),
                                      "total_mw": entry["power"][3], "share_pct": share(entry["power"][3]),
                                      "clock_share": entry["clock"] / entry["count"],
                                      "change_share": entry["change"] / entry["count"]}])
    rest = ordered[args.groups:]
    if rest:
        rest_power = sum(groups[group]["power"][3] for group in rest)
        register_rows.append([f"other {len(rest)} groups", {"registers": sum(groups[group]["count"] for group in rest),
                                                            "total_mw": rest_power, "share_pct": share(rest_power)}])
    for region, (count, values) in sums.items():
        register_rows.append([f"{region} registers", {"registers": count, "total_mw": values[3],
                                                      "share_pct": share(values[3])}])

    # Free-running groups that change in few cycles
    candidates = []
    for group in ordered:
        entry = groups[group]
        change = entry["change"] / entry["count"]
        if entry["gated"] == 0 and change < LOW_CHANGE:
            candidates.append([group, {"registers": entry["count"], "clock": "/".join(sorted(entry["ports"])),
                                       "internal_mw": entry["power"][0], "total_mw": entry["power"][3],
                                       "change_share": change, "saving_mw": entry["power"][0] * (1 - change)}])
    candidate_rows = candidates[:args.groups]
    if len(candidates) > args.groups:
        rest = candidates[args.groups:]
        candidate_rows.append([f"other {len(rest)} groups", {
            "registers": sum(row[1]["registers"] for row in rest),
            **{key: sum(row[1][key] for row in rest) for key in ("internal_mw", "total_mw", "saving_mw")}}])
    candidate_rows.append(["total", {"registers": sum(row[1]["registers"] for row in candidates),
                                     **{key: sum(row[1][key] for row in candidates)
                                        for key in ("internal_mw", "total_mw", "saving_mw")}}])
    idle_registers = [power[name][1][0] for name, kind in cause.items() if kind == "registers"
                      and sinks[name]["gate"] is None and sinks[name]["port"] == main_clock
                      and power[name][0] == FREE_RUNNING_CELL and change_share(name, main_clock) == 0]
    clock_only = 1e3 * sum(idle_registers) / len(idle_registers) if idle_registers else None

    # Logic by unit
    logic = collections.defaultdict(lambda: [0, [0.0] * 4])
    for name, kind in cause.items():
        if kind == "logic":
            entry = logic[unit_of(name, units, instances)]
            entry[0] += 1
            add(entry[1], power[name][1])
    logic_rows = [[unit, {"cells": logic[unit][0], **power_columns(logic[unit][1]),
                          "share_pct": share(logic[unit][1][3])}]
                  for unit in sorted(logic, key=lambda unit: -logic[unit][1][3])]

    # Buffers and tie cells
    buffer_rows = []
    hold_classes = read_hold_list(args.hold_list) if args.hold_list else None
    for kind in ["hold buffers", *(label for label, _ in REPAIR_NAMES), "tie cells"]:
        names = [name for name, value in cause.items() if value == kind]
        values = [0.0] * 4
        for name in names:
            add(values, power[name][1])
        figures_row = {"cells": len(names), **power_columns(values), "share_pct": share(values[3])}
        if names and kind != "tie cells":
            figures_row["change_share"] = sum(change_share(name, main_clock) for name in names) / len(names)
        buffer_rows.append([kind, figures_row])
        if kind == "hold buffers" and hold_classes is not None:
            missing = sorted(set(names) ^ set(hold_classes))
            if missing:
                fail(f"{args.hold_list} and the netlist differ in {len(missing)} hold buffers, such as {missing[0]}")
            for label in sorted(set(hold_classes.values())):
                values = [0.0] * 4
                chosen = [name for name in names if hold_classes[name] == label]
                for name in chosen:
                    add(values, power[name][1])
                buffer_rows.append([f"hold buffers, {label}", {"cells": len(chosen), **power_columns(values),
                                                                "share_pct": share(values[3])}])

    # Leakage by flavour and cause
    leakage = collections.Counter()
    counts = collections.Counter()
    for name, (cell, values) in power.items():
        if cause[name] == "fill, tap and decap":
            continue
        label = flavour(cell) or "macros"
        leakage[label] += values[2]
        counts[label] += 1
    leakage_rows = [[label, {"cells": counts[label], "leakage_mw": leakage[label],
                             "leakage_share_pct": 100 * leakage[label] / computed[2]}]
                    for label in ("RVT", "LVT", "SLVT", "macros") if counts[label]]
    leakage_rows.append(["total", {"cells": sum(counts.values()), "leakage_mw": computed[2],
                                   "share_pct": share(computed[2])}])

    # Summary by cause
    by_cause = collections.defaultdict(lambda: [0, [0.0] * 4])
    for name, kind in cause.items():
        by_cause[kind][0] += 1
        add(by_cause[kind][1], power[name][1])
    summary = []
    macro_entry = by_cause.pop("macros")
    summary.append(["macros, clock pins", {"cells": macro_entry[0], "internal_mw": clock_total,
                                           "total_mw": clock_total}])
    rest_values = [macro_entry[1][0] - clock_total, macro_entry[1][1], macro_entry[1][2],
                   macro_entry[1][3] - clock_total]
    summary.append(["macros, other pins and leakage", {"cells": macro_entry[0], **power_columns(rest_values)}])
    by_cause.pop("clock tree")
    ungated = [0.0] * 4
    gated_tree = [0.0] * 4
    for name, node in tree.items():
        add(gated_tree if node["kind"] == "gate" or node["gate"] is not None else ungated, power[name][1])
    summary.append(["clock tree, ungated", {"cells": sum(1 for node in tree.values() if node["kind"] == "buffer"
                                                          and node["gate"] is None), **power_columns(ungated)}])
    summary.append(["clock gates and the tree below them",
                    {"cells": sum(1 for node in tree.values() if node["kind"] == "gate" or node["gate"] is not None),
                     **power_columns(gated_tree)}])
    by_cause.pop("registers")
    for region in ("free-running", "gated"):
        count, values = sums[region]
        summary.append([f"registers, {region}", {"cells": count, **power_columns(values)}])
    logic_entry = by_cause.pop("logic")
    summary.append(["logic", {"cells": logic_entry[0], **power_columns(logic_entry[1])}])
    for kind in ["hold buffers", *(label for label, _ in REPAIR_NAMES), "tie cells", "fill, tap and decap"]:
        if kind in by_cause:
            count, values = by_cause.pop(kind)
            summary.append([kind, {"cells": count, **power_columns(values)}])
    if by_cause:
        fail(f"causes left out of the summary: {', '.join(by_cause)}")
    for row in summary:
        row[1].setdefault("switching_mw", 0.0)
        row[1].setdefault("leakage_mw", 0.0)
        row[1]["share_pct"] = share(row[1]["total_mw"])
    added_up = [sum(row[1][column] for row in summary)
                for column in ("internal_mw", "switching_mw", "leakage_mw", "total_mw")]
    # The sign-off figures, not the table, are the reference: a row lost or changed must show here
    reported = [figures["internal_power_mw"], figures["switching_power_mw"], figures["leakage_power_mw"]]
    reported.append(sum(reported))
    for column, label in enumerate(("internal", "switching", "leakage", "total")):
        if abs(added_up[column] - reported[column]) > TOLERANCE * reported[column]:
            fail(f"the causes add up to {added_up[column]:.3f} mW of {label} power, the sign-off figure is "
                 f"{reported[column]:.3f} mW")
    if args.macro_mw is not None and abs(added - args.macro_mw * macro_count) > TOLERANCE * figures["power_mw"]:
        fail(f"the sign-off figure adds {added:.3f} mW to the instances, not {args.macro_mw} mW for each of "
             f"{macro_count} macros")
    summary.append(["computed total", {"cells": len(power), **power_columns(added_up), "share_pct": 100.0}])

    # The sign-off's own groups, rebuilt from the causes
    groups_mw = {"clock_power_mw": tree_total[3],
                 "sequential_power_mw": sums["free-running"][1][3] + sums["gated"][1][3],
                 "combinational_power_mw": sum(row[1]["total_mw"] for row in summary
                                               if row[0] in ("logic", "hold buffers", "tie cells", "fill, tap and decap",
                                                             *(label for label, _ in REPAIR_NAMES))),
                 "macro_power_mw": macro_total[3] + added}
    group_rows = [[key, {"signoff_mw": figures[key], "budget_mw": value, "difference_mw": value - figures[key]}]
                  for key, value in groups_mw.items() if key in figures]
    summary.append(["SRAM access estimate of the sign-off command", {"cells": macro_count, "total_mw": added}])
    summary.append(["sign-off power", {"total_mw": figures["power_mw"]}])

    budget.table("Budget by cause", ["cause", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                                     "share_pct"], summary,
                 "Shares are of the computed total. The access estimate is added by the sign-off command "
                 "(power_mw less the sum of the instances) and is not part of the computed total.")
    budget.table("Sign-off groups", ["figure", "signoff_mw", "budget_mw", "difference_mw"], group_rows,
                 "The sign-off's clock, sequential, combinational and macro figures against the clock tree and "
                 "gates, the registers, the logic with its buffers and tie cells, and the macros with the access "
                 "estimate of this budget.")
    budget.table("1. Macros", ["macro", "clock_pin_mw", "other_internal_mw", "switching_mw", "leakage_mw",
                               "total_mw", "clock_share", "enable_share", "idle_clock_mw"], macro_rows,
                 "Clock-pin power is the Liberty energy of the clock pin times its edges. The shares are of "
                 f"{main_clock} cycles in which the clock pin toggles and in which ce_in is high (its duty). "
                 "Idle clock power is the clock-pin power of the cycles without ce_in.")
    budget.table("2. Clock tree", ["part", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                                   "share_pct", "clock_pins_driven", "mean_enable_share"], clock_rows,
                 "Levels are counted in buffers from the clock port, and below a clock gate from the gate. "
                 "Clock pins are those of registers, macros and gates that a row drives directly. "
                 "The enable share of a gate is the share of cycles in which its gated clock toggles.")
    budget.table("2a. Clock tree by what it feeds", ["part", "total_mw", "share_pct"], feed_rows,
                 f"Each ungated buffer's power is split by the clock pins below it: {free_pins} free-running "
                 f"registers, {macro_count} macros and {gates_total(gates)} clock gates (which clock {gated_pins} "
                 "registers). Switching is that of every net that the tree and the gates drive.")
    budget.table("3. Registers by group", ["group", "registers", "clock", "total_mw", "share_pct", "clock_share",
                                           "change_share"], register_rows,
                 "A group is the register name without indices. Clock share is the mean share of its clock's "
                 "cycles in which the clock pin toggles (1 for free-running), change share the mean share of "
                 "cycles in which the output changes.")
    clock_note = (f" A free-running {FREE_RUNNING_CELL} on {main_clock} whose output never changes draws "
                  f"{clock_only:.2f} uW of internal power ({len(idle_registers)} such registers), which is "
                  "mostly clock-pin power." if clock_only else "")
    budget.table(f"3a. Free-running groups whose outputs change in under {LOW_CHANGE:.0%} of cycles",
                 ["group", "registers", "clock", "internal_mw", "total_mw", "change_share", "saving_mw"],
                 candidate_rows,
                 "The saving is an upper bound: the internal power times the share of cycles without a change. "
                 "A clock gate's enable covers every load, which is at least every change, and the gate and its "
                 "subtree draw power of their own." + clock_note)
    budget.table("4. Logic by unit", ["unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                                      "share_pct"], logic_rows,
                 "Combinational cells that are neither clock tree nor repair buffers. A cell without a unit in "
                 "its name takes the unit of the cells that it feeds.")
    budget.table("5. Hold, repair and port buffers, tie cells", ["kind", "cells", "internal_mw", "switching_mw",
                                                                  "leakage_mw", "total_mw", "share_pct",
                                                                  "change_share"], buffer_rows,
                 "Hold buffers are the cells named hold<N> by the timing repair. Change share is the mean "
                 f"share of {main_clock} cycles in which the output changes.")
    budget.table("6. Leakage", ["flavour", "cells", "leakage_mw", "leakage_share_pct", "share_pct"], leakage_rows,
                 "Flavour by the cell name's ending (_R, _L, _SL).")
    budget.table("7. Workload", ["figure", "value", "source"], workload_rows(workload, activity, cycles,
                                                                            main_clock, seconds,
                                                                            figures.get("bench_region_cycles")),
                 "Derived figures come from the activity table: a strobe register's duty times the cycles "
                 "gives its count, and a port's density times the run time gives its transitions.")
    return budget


def gates_total(gates):
    return sum(entry[0] for entry in gates.values())


def read_hold_list(path):
    classes = {}
    for number, line in enumerate(open(need(path)), start=1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 3:
            fail(f"{path} line {number} cannot be read: {line.strip()}")
        classes[fields[0]] = fields[2]
    return classes


def workload_rows(workload, activity, cycles, main_clock, seconds, interval):
    rows = []
    clock_cycles = cycles[main_clock]

    def row(name, value, source):
        rows.append([name, {"value": value, "source": source}])

    def duty(pin):
        if pin not in activity:
            fail(f"no activity for {pin}")
        return activity[pin][1]

    row("cycles", workload["cycles"], "run log")
    row(f"{main_clock} cycles in the activity", clock_cycles, "port density x run time / 2")
    row("descriptors (eye-regions)", workload["descriptors"], "run log")
    row("descriptors, from desc_valid", duty("desc_valid") * clock_cycles, "desc_valid duty x cycles")
    beats = [1 - duty(f"u_input_stage.beat[{beat}]$_SDFF_PP0_.QN") for beat in range(6)]
    triangles = beats[0] * clock_cycles
    row("triangles", triangles, "beat 0 strobe duty x cycles")
    if "in_first" not in activity:
        fail("no activity for in_first")
    row("triangles, from in_first", activity["in_first"][0] * seconds / 2, "in_first transitions / 2")
    row("eye-regions per triangle", workload["descriptors"] / triangles, "descriptors / triangles")
    row("macro reads", workload["reads"], "run log")
    row("macro writes", workload["writes"], "run log")
    row("macro reads per cycle", workload["reads"] / workload["cycles"], "run log")
    row("macro reads, from the responses", (duty("rd0_rsp_valid") + duty("rd1_rsp_valid")) * clock_cycles,
        "rd0 and rd1 rsp_valid duty x cycles")
    row("macro writes per cycle", workload["writes"] / workload["cycles"], "run log")
    for port in ("rd0", "rd1"):
        valid = duty(f"{port}_req_valid")
        ready = duty(f"{port}_req_ready")
        row(f"{port} requests offered per cycle", valid, f"{port}_req_valid duty")
        row(f"{port} ready share", ready, f"{port}_req_ready duty")
        row(f"{port} requests accepted per cycle, at least", max(0.0, valid + ready - 1), "valid + ready - 1")
        row(f"{port} requests accepted per cycle, at most", min(valid, ready), "min(valid, ready)")
        row(f"{port} responses per cycle", duty(f"{port}_rsp_valid"), f"{port}_rsp_valid duty (one cycle each)")
    valid = duty("in_valid")
    ready = duty("in_ready")
    row("in_valid share", valid, "in_valid duty")
    row("in_ready share", ready, "in_ready duty")
    row("accepted beats per cycle, at least", max(0.0, valid + ready - 1), "valid + ready - 1")
    row("accepted beats per cycle, at most", min(valid, ready), "min(valid, ready)")
    row("accepted beats per cycle", sum(beats), "sum of the six beat strobe duties")
    row("cycles with in_valid high and no beat accepted", valid - sum(beats), "in_valid duty - accepted beats")
    row("cycles with in_valid low", 1 - valid, "1 - in_valid duty")
    row("cycles with a descriptor", duty("desc_valid"), "desc_valid duty")
    busy = 1 - duty("u_plane_path.u_sequencer.seq_job_valid[0]$_DFF_P_.QN")
    row("cycles with a job in the sequencer", busy, "seq_job_valid[0] duty")
    row("cycles without a job in the sequencer", 1 - busy, "1 - seq_job_valid[0] duty")
    if interval:
        row("job slots x job interval / cycles", (2 * triangles + workload["descriptors"]) * interval / clock_cycles,
            "(2 x triangles + descriptors) x bench_region_cycles / cycles")
    return rows


# Output

def number(figure, value):
    if isinstance(value, str):
        return value
    if figure in ("cells", "registers", "clock_pins_driven"):
        return f"{value:,.0f}"
    if figure.endswith("_pct"):
        return f"{value:.1f}%"
    if figure.endswith("_share"):
        return f"{value:.3f}"
    if figure.endswith("_mw"):
        return f"{value:.3f}"
    if abs(value) >= 100 or float(value).is_integer():
        return f"{value:,.0f}"
    return f"{value:.3f}"


HEADINGS = {"internal_mw": "internal", "switching_mw": "switching", "leakage_mw": "leakage", "total_mw": "total",
            "share_pct": "share", "clock_pin_mw": "clock pin", "other_internal_mw": "other internal",
            "clock_share": "clock share", "enable_share": "enable share", "idle_clock_mw": "idle clock",
            "clock_pins_driven": "clock pins", "mean_enable_share": "enable share",
            "change_share": "change share", "leakage_share_pct": "of leakage", "saving_mw": "at most saved",
            "signoff_mw": "sign-off", "budget_mw": "this budget", "difference_mw": "difference"}


def render(budget):
    head = budget.header
    clocks = " and ".join(f"{head['cycles'][port]:,.0f} cycles of {port} ({2e9 / head['edges'][port]:.3f} ns)"
                         for port in head["cycles"])
    lines = [f"Workload power by cause, in mW, from the power check of the sign-off run in {budget.run}",
             f"(layout sha256 {head['layout']}, corner {head['corner']}, the bench workload of "
             f"{head['workload_ns']:.0f} ns with {clocks}, on the final netlist with extracted parasitics).",
             f"The computed power is {head['computed_mw']:.2f} mW. The sign-off figure of {head['power_mw']:.2f} mW "
             f"adds {head['added_mw']:.2f} mW, its fixed estimate of the SRAM accesses for {head['macros']} macros.",
             ""]
    for section in budget.sections:
        header = [HEADINGS.get(column, column) for column in section["header"]]
        rows = [[item] + [number(column, figures[column]) if column in figures else ""
                          for column in section["header"][1:]] for item, figures in section["rows"]]
        lines += [section["title"], "", unit_map.table(header, rows)]
        if section["note"]:
            lines.append(section["note"])
        lines.append("")
    return "\n".join(lines)


def tsv_rows(budget):
    for key, value in budget.header.items():
        if isinstance(value, dict):
            for port, each in value.items():
                yield "run", key, port, each
        else:
            yield "run", key, "", value
    for section in budget.sections:
        for item, figures in section["rows"]:
            for column in section["header"][1:]:
                if column in figures:
                    yield section["title"], item, column, figures[column]


def write_tsv(budget, path):
    with open(path, "w") as handle:
        handle.write("section\titem\tfigure\tvalue\n")
        for row in tsv_rows(budget):
            handle.write("\t".join(str(field) for field in row) + "\n")


def read_tsv(path):
    rows = collections.OrderedDict()
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["section", "item", "figure", "value"]:
            fail(f"unexpected columns in {path}: {' '.join(header)}")
        for number_, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path} line {number_} cannot be read: {line.strip()[:100]}")
            rows[tuple(fields[:3])] = fields[3]
    return rows


def compared(key):
    """Figures worth a line of their own when two runs are set side by side."""
    section, _, figure = key
    if section == "run":
        return key[1] != "edges"
    if figure.endswith("_pct"):
        return False
    if figure in ("internal_mw", "switching_mw", "leakage_mw"):
        return section in ("Budget by cause", "6. Leakage")
    return True


def budget_rows(path, args):
    if not os.path.isdir(path):
        return read_tsv(path)
    args.run = path
    rows = collections.OrderedDict()
    for section, item, figure, value in tsv_rows(build(args)):
        rows[(section, item, figure)] = str(value)
    return rows


def compare(before_path, after_path, args):
    before = budget_rows(before_path, args)
    after = budget_rows(after_path, args)
    keys = [key for key in list(before) + [key for key in after if key not in before] if compared(key)]
    lines = [f"before: {before_path}", f"after:  {after_path}", ""]
    for section in dict.fromkeys(key[0] for key in keys):
        rows = []
        for key in keys:
            if key[0] != section:
                continue
            old, new = before.get(key), after.get(key)
            difference = ""
            try:
                difference = number(key[2], float(new) - float(old))
            except (TypeError, ValueError):
                pass
            rows.append([key[1], HEADINGS.get(key[2], key[2]), show(key[2], old), show(key[2], new), difference])
        lines += [section, "", unit_map.table(["item", "figure", "before", "after", "difference"], rows), ""]
    return "\n".join(lines)


def show(figure, value):
    if value is None:
        return "-"
    try:
        return number(figure, float(value))
    except ValueError:
        return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", help="folder of a sign-off run with its power check")
    parser.add_argument("--netlist", help="flat netlist of the layout (default RUN/layout/final.v)")
    parser.add_argument("--def", dest="def_path", help="DEF that the run must have read")
    parser.add_argument("--top", default="tsu")
    parser.add_argument("--macro-mw", type=float, help="access estimate per macro that the sign-off adds")
    parser.add_argument("--hold-list", help="hold_buffers.txt of scripts/hold_buffer_report.tcl for this layout")
    parser.add_argument("--groups", type=int, default=TOP_GROUPS, help="register groups listed")
    parser.add_argument("--tsv", help="budget as a TSV of section, item, figure and value")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="two budget TSVs or run folders to print side by side with the difference")
    args = parser.parse_args()

    if args.compare:
        print(compare(*args.compare, args))
        return 0
    if not args.run:
        fail("give a sign-off run folder, or --compare with two budget TSVs")
    budget = build(args)
    print(render(budget))
    if args.tsv:
        write_tsv(budget, args.tsv)
    return 0


if __name__ == "__main__":
    sys.exit(main())
