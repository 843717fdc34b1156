#!/usr/bin/env python3
"""Cells, flops and area of a netlist by the specification's units, from the unit map of scripts/unit_map.py."""
import argparse
import csv
import gzip
import re
import sys

# First match wins, so a unit inside another comes first.
UNITS = [
    ("edge unit", ("u_input_stage.u_edge",)),
    ("attribute unit", ("u_input_stage.u_attribute",)),
    ("allocator", ("u_input_stage.u_allocator",)),
    ("input stage", ("u_input_stage",)),
    ("reciprocal", ("u_plane_path.u_recip",)),
    ("FMA lanes", ("u_plane_path.u_lane",)),
    ("triangle context", ("u_plane_path.u_plane_context",)),
    ("eye context", ("u_plane_path.u_eye_context",)),
    ("write and descriptor stage", ("u_plane_path.u_write_stage",)),
    ("sequencer", ("u_plane_path.u_sequencer",)),
    ("banks and read ports", ("u_banks",)),
    ("region sets", ("u_region_sets",)),
    ("APB registers", ("u_apb_regs",)),
    ("reset control", ("u_core_reset", "u_apb_reset_sync")),
]
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", text[match.end():match.end() + 4000])
            if not area:
                sys.exit(f"unit_table: no area for {match.group(1)} in {path}")
            areas.setdefault(match.group(1), float(area.group(1)))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="TSV of instance, cell and unit")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    areas = read_areas(args.liberty)
    totals = {name: [0, 0, 0.0] for name, _ in UNITS}
    with open(args.map) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("unit_table: empty unit map")
    for row in rows:
        cell = row["cell"]
        if cell not in areas:
            sys.exit(f"unit_table: no Liberty area for {cell}")
        if not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            continue
        unit = next((name for name, prefixes in UNITS if row["unit"].startswith(prefixes)), None)
        if unit is None:
            sys.exit(f"unit_table: {row['instance']} of unit {row['unit']} matches no unit")
        totals[unit][0] += 1
        totals[unit][1] += 1 if FLOP.match(cell) else 0
        totals[unit][2] += areas[cell]
    cells = sum(t[0] for t in totals.values())
    area = sum(t[2] for t in totals.values())
    print("unit | cells | flops | cell area (um2) | share of cells")
    for name, _ in UNITS:
        count, flops, unit_area = totals[name]
        print(f"{name} | {count:,} | {flops:,} | {unit_area:,.1f} | {100.0 * count / cells:.1f}%")
    print(f"total | {cells:,} | {sum(t[1] for t in totals.values()):,} | {area:,.1f} | 100%")


if __name__ == "__main__":
    main()
