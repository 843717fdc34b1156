#!/usr/bin/env python3
"""Writes a copy of a layout DEF with one spare fault: a spare removed, or a spare flop's clock moved behind a clock gate."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--fault", choices=["removed", "gated"], required=True)
parser.add_argument("--spare", required=True, help="instance name, e.g. spare_c05_nand2_0")
args = parser.parse_args()

text = open(args.def_in).read()
pin_pattern = re.compile(r"\(\s+" + re.escape(args.spare) + r"\s+(\w+)\s+\)")

if args.fault == "removed":
    component = re.compile(r"^\s+- " + re.escape(args.spare) + r" [^;]*;\n", re.M)
    text, found = component.subn("", text, count=1)
    if found != 1:
        sys.exit(f"spare_report_bad: no component {args.spare}")
    text, pins = pin_pattern.subn("", text)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)
    print(f"spare_report_bad: removed {args.spare} and {pins} pin references")
else:
    clock_pin = f"( {args.spare} CLK )"
    if clock_pin not in text:
        sys.exit(f"spare_report_bad: {args.spare} has no CLK in a net")
    text = text.replace(clock_pin, "", 1)
    # first net driven by a clock gate's GCLK
    gated = re.search(r"^    - (\S+) ([^;]*?\(\s+\S+\s+GCLK\s+\))", text, re.M)
    if not gated:
        sys.exit("spare_report_bad: no net behind a clock gate")
    position = gated.end()
    text = text[:position] + f" {clock_pin}" + text[position:]
    print(f"spare_report_bad: {args.spare} CLK moved to {gated.group(1)}")

open(args.def_out, "w").write(text)
