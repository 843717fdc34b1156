#!/usr/bin/env python3
"""Cell, flop and area counts of a flat netlist, and the core outline that they need."""
import argparse
import gzip
import math
import re
import sys

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


def read_areas(paths):
    """Cell name to area, and the set of cells that are macros, from Liberty files."""
    areas = {}
    macros = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", text[match.end():match.end() + 4000])
            if not area:
                sys.exit(f"count_cells: no area for {name} in {path}")
            areas.setdefault(name, float(area.group(1)))
            if not name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
                macros.add(name)
    return areas, macros


def read_instances(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"count_cells: module {top} not found in {path}")
    body = match.group(1)
    others = set(re.findall(r"\bmodule\s+(\w+)", text)) - {top}
    if others:
        sys.exit(f"count_cells: the netlist is not flat ({', '.join(sorted(others))})")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    return [cell for cell, _ in INSTANCE.findall(body) if cell not in keywords]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--aspect", type=float, default=5.0, help="width over height")
    args = parser.parse_args()

    areas, macros = read_areas(args.liberty)
    cells = read_instances(args.netlist, args.top)
    unknown = sorted({cell for cell in cells if cell not in areas})
    if unknown:
        sys.exit(f"count_cells: cells missing from the Liberty files: {', '.join(unknown[:10])}")
    if not cells:
        sys.exit("count_cells: no cells found")

    standard = [cell for cell in cells if cell not in macros]
    flops = [cell for cell in standard if cell.startswith(FLOP_PREFIXES)]
    gates = [cell for cell in standard if cell.startswith("ICG")]
    cell_area = sum(areas[cell] for cell in standard)
    scan_area = cell_area + sum(areas[SCAN_FLOP] - areas[cell] for cell in flops)
    macro_area = sum(areas[cell] for cell in cells if cell in macros)
    core_area = (scan_area + macro_area) / args.utilization
    width = math.sqrt(core_area * args.aspect)
    height = core_area / width

    rows = [
        ("standard cells", f"{len(standard)}"),
        ("flops", f"{len(flops)}"),
        ("clock gates", f"{len(gates)}"),
        ("macros", f"{len(cells) - len(standard)}"),
        ("cell area (um2)", f"{cell_area:.1f}"),
        ("cell area, flops as SDFHx1 (um2)", f"{scan_area:.1f}"),
        ("macro area (um2)", f"{macro_area:.1f}"),
        (f"core area at {args.utilization:.0%} (um2)", f"{core_area:.1f}"),
        (f"core outline at {args.aspect:g}:1 (um)", f"{width:.1f} x {height:.1f}"),
    ]
    for name, value in rows:
        print(f"{name:<40} {value}")


if __name__ == "__main__":
    main()
