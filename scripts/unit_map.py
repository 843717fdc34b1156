#!/usr/bin/env python3
"""Top-level unit of every cell of a flat layout netlist, with cells, area and workload power by unit."""
import argparse
import collections
import gzip
import hashlib
import json
import re
import sys

CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
PORT = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "module"}
CLOCK_TREE = "clock tree"
PHYSICAL = "fill, tap and decap"
UNASSIGNED = "unassigned"
SPARES = "spare cells"


def read_liberty(paths):
    """Cell name to area, pin directions, clock pins and whether it holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in CELL.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if not area:
                sys.exit(f"unit_map: no area for {match.group(1)} in {path}")
            directions = {}
            clocks = set()
            ports = list(PORT.finditer(body))
            for number, port in enumerate(ports):
                stop = ports[number + 1].start() if number + 1 < len(ports) else len(body)
                group = body[port.end():stop]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
                if direction:
                    directions.setdefault(port.group(2), direction.group(1))
                if re.search(r"\bclock\s*:\s*true", group):
                    clocks.add(port.group(2))
            state = bool(re.search(r"\b(ff|latch)\s*\(", body))
            cells.setdefault(match.group(1), {"area": float(area.group(1)), "directions": directions,
                                              "clocks": clocks, "state": state})
    return cells


def read_lef_sizes(paths, library):
    """Physical-only cells, such as fill and decap, have no Liberty view: their area comes from LEF."""
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M | re.S):
            library.setdefault(name, {"area": float(width) * float(height), "directions": {}, "clocks": set(),
                                      "state": False})


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path, top):
    """Instances as name to (cell, {pin: [nets]}) of a flat module."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"unit_map: module {top} not found in {path}")
    if set(re.findall(r"\bmodule\s+(\w+)", text)) != {top}:
        sys.exit(f"unit_map: {path} is not a flat netlist")
    body = match.group(1)
    body = body[body.index(";") + 1:]
    instances = {}
    for statement in re.split(r";\s*\n", body):
        found = STATEMENT.match(statement)
        if not found or found.group(1) in DECLARATIONS:
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(found.group(3)):
            pins[pin] = [plain(net) for net in nets.strip("{}").split(",") if net.strip()]
        instances[plain(found.group(2))] = (found.group(1), pins)
    return instances


def majority(votes):
    best = max(votes.values())
    return min(unit for unit, count in votes.items() if count == best)


def assign_units(instances, library, depth):
    """Unit by name where the name carries one, else by the cells around it."""
    units = {}
    drivers = {}
    loads = collections.defaultdict(list)
    clock_nets = set()
    for name, (cell, pins) in instances.items():
        if not pins:
            units[name] = PHYSICAL
            continue
        if name.startswith("spare_c"):
            units[name] = SPARES
        elif "." in name:
            units[name] = ".".join(name.split(".")[:depth])
        info = library[cell]
        for pin, nets in pins.items():
            for net in nets:
                if info["directions"].get(pin) == "output":
                    drivers[net] = name
                else:
                    loads[net].append(name)
                if pin in info["clocks"]:
                    clock_nets.add(net)

    # Buffers and inverters that drive only clock nets, up from the clock pins
    waiting = list(clock_nets)
    while waiting:
        net = waiting.pop()
        driver = drivers.get(net)
        if driver is None or driver in units:
            continue
        cell, pins = instances[driver]
        inputs = [nets for pin, nets in pins.items() if library[cell]["directions"].get(pin) != "output"]
        if len(inputs) != 1:
            continue
        units[driver] = CLOCK_TREE
        for next_net in inputs[0]:
            if next_net not in clock_nets:
                clock_nets.add(next_net)
                waiting.append(next_net)

    # A cell takes the unit of the nearest cells that it feeds, by majority
    frontier = [name for name, unit in units.items() if unit not in (PHYSICAL, CLOCK_TREE, SPARES)]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            cell, pins = instances[name]
            for pin, nets in pins.items():
                if library[cell]["directions"].get(pin) == "output":
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    if driver is not None and driver not in units:
                        votes[driver][units[name]] += 1
        for driver, counter in votes.items():
            units[driver] = majority(counter)
        frontier = sorted(votes)

    # What feeds no unit, such as an output buffer, takes the unit that feeds it
    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in instances.items():
            if name in units:
                continue
            counter = collections.Counter()
            for pin, nets in pins.items():
                if library[cell]["directions"].get(pin) == "output":
                    continue
                for net in nets:
                    driver = drivers.get(net)
                    if driver in units and units[driver] not in (PHYSICAL, CLOCK_TREE, SPARES):
                        counter[units[driver]] += 1
            if counter:
                units[name] = majority(counter)
                changed = True
    for name in instances:
        units.setdefault(name, UNASSIGNED)
    return units


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [f"{text:<{width}}" if column == 0 else f"{text:>{width}}"
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def order(totals):
    """Units by size, then the clock tree, spares, unassigned cells and physical cells."""
    tail = [CLOCK_TREE, SPARES, UNASSIGNED, PHYSICAL]
    units = sorted((unit for unit in totals if unit not in tail), key=lambda unit: -totals[unit])
    return units + [unit for unit in tail if unit in totals]


def cells_report(instances, library, units, netlist):
    count = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    macro_area = collections.Counter()
    for name, (cell, _) in instances.items():
        unit = units[name]
        info = library[cell]
        if not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            macros[unit] += 1
            macro_area[unit] += info["area"]
            continue
        count[unit] += 1
        area[unit] += info["area"]
        registers[unit] += info["state"] and "ICG" not in cell
    logic = sum(value for unit, value in area.items() if unit != PHYSICAL)
    rows = []
    for unit in order(area + macro_area):
        share = f"{100 * area[unit] / logic:.1f}%" if unit != PHYSICAL else ""
        rows.append([unit, f"{count[unit]:,}", f"{registers[unit]:,}", f"{area[unit]:,.1f}", share,
                     f"{macros[unit]}" if macros[unit] else "", f"{macro_area[unit]:,.1f}" if macros[unit] else ""])
    rows.append(["total", f"{sum(count.values()):,}", f"{sum(registers.values()):,}", f"{sum(area.values()):,.1f}",
                 "", f"{sum(macros.values())}", f"{sum(macro_area.values()):,.1f}"])
    unassigned = sum(1 for unit in units.values() if unit == UNASSIGNED)
    lines = [f"Cells and area by unit of {netlist} (sha256 {sha256(netlist)[:12]}).",
             "Cells without a unit in their name are given the unit of the nearest cells that they feed;",
             f"{unassigned} cells were left unassigned. Shares are of the cell area without fill, tap and decap.",
             "",
             table(["unit", "cells", "registers", "cell area (um2)", "share", "macros", "macro area (um2)"], rows)]
    return "\n".join(lines) + "\n"


def power_report(instances, units, signoff, def_path):
    report = json.load(open(f"{signoff}/report.json"))
    layout = sha256(def_path)
    checked = [path for path, digest in report.get("inputs", {}).items()
               if path.endswith("final/tsu.def") and digest == layout]
    if not checked:
        sys.exit(f"unit_map: the sign-off run in {signoff} was not made on {def_path}; "
                 "run its power check on this layout first")
    script = open(f"{signoff}/power/power.tcl").read()
    corners = sorted(set(re.findall(r"_(SS|TT|FF)_nldm", script)))
    if len(corners) != 1:
        sys.exit(f"unit_map: no single corner in {signoff}/power/power.tcl")
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns"):
        if key not in figures:
            sys.exit(f"unit_map: {signoff}/report.json has no {key}")

    power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    seen = 0
    with open(f"{signoff}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"unit_map: unexpected columns in {signoff}/power/instances.tsv: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in units:
                sys.exit(f"unit_map: {fields[0]} of the power table is not in the netlist")
            for column in range(4):
                power[units[fields[0]]][column] += float(fields[2 + column]) * 1e3
            seen += 1
    if seen != len(instances):
        sys.exit(f"unit_map: the power table has {seen} instances, the netlist {len(instances)}")

    listed = sum(values[3] for values in power.values())
    added = figures["power_mw"] - listed
    rows = []
    for unit in order(collections.Counter({unit: values[3] for unit, values in power.items()})):
        internal, switching, leakage, total = power[unit]
        rows.append([unit, f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.3f}", f"{total:.2f}",
                     f"{100 * total / listed:.1f}%"])
    rows.append(["total", *(f"{sum(values[column] for values in power.values()):.{3 if column == 2 else 2}f}"
                            for column in range(4)), ""])
    lines = [f"Workload power by unit, in mW, from the power check of the sign-off run in {signoff}",
             f"(layout sha256 {layout[:12]}, corner {corners[0]}, the bench workload of "
             f"{figures['workload_ns']:.0f} ns on the final netlist, extracted parasitics).",
             f"The sign-off figure of {figures['power_mw']:.1f} mW adds {added:.1f} mW to the macros' "
             "own Liberty power, its estimate of the SRAM accesses, which is not in this table.",
             "",
             table(["unit", "internal", "switching", "leakage", "total", "share"], rows)]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tsu")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of cells without a Liberty view")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance name that make a unit")
    parser.add_argument("--map", required=True, help="TSV of instance, cell and unit")
    parser.add_argument("--cells", required=True, help="report of cells and area by unit")
    parser.add_argument("--signoff", help="folder of a sign-off run with its power check")
    parser.add_argument("--def", dest="def_path", help="DEF that the sign-off run must have read")
    parser.add_argument("--power", help="report of workload power by unit")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    read_lef_sizes(args.lef, library)
    instances = read_netlist(args.netlist, args.top)
    if not instances:
        sys.exit(f"unit_map: no instances in {args.netlist}")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in library})
    if unknown:
        sys.exit(f"unit_map: cells missing from the Liberty files: {', '.join(unknown[:10])}")
    units = assign_units(instances, library, args.depth)

    with open(args.map, "w") as handle:
        handle.write("instance\tcell\tunit\n")
        for name in sorted(instances):
            handle.write(f"{name}\t{instances[name][0]}\t{units[name]}\n")
    with open(args.cells, "w") as handle:
        handle.write(cells_report(instances, library, units, args.netlist))
    if args.power:
        if not (args.signoff and args.def_path):
            sys.exit("unit_map: --power needs --signoff and --def")
        with open(args.power, "w") as handle:
            handle.write(power_report(instances, units, args.signoff, args.def_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
