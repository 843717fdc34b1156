#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist; exits 1 above the limit."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=0.25)
    args = parser.parse_args()

    # Fill, tap and decap cells carry no logic and would dilute the share
    counts = {"R": 0, "L": 0, "SL": 0}
    for cell, flavour in INSTANCE.findall(open(args.netlist).read()):
        if cell.startswith(PHYSICAL_ONLY):
            continue
        counts[flavour] += 1
    total = sum(counts.values())
    if not total:
        print(f"slvt_share: no standard cells in {args.netlist}")
        return 1
    share = counts["SL"] / total
    print(f"RVT {counts['R']}  LVT {counts['L']}  SLVT {counts['SL']}  SLVT share {share:.1%} (limit {args.limit:.0%})")
    if share > args.limit:
        print("slvt_share: SLVT share over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
