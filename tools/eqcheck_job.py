#!/usr/bin/env python3
"""Write the eqcheck job for one netlist against the RTL reference in RUN/in/ref.v."""
import argparse
import os
import re
import shutil
import sys


def strip_outputs(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")
    body = match.group(1)
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        header, count = re.subn(r",\s*" + re.escape(port) + r"\b(?!\s*\[)|\b" + re.escape(port) + r"\s*,", "", header, count=1)
        if not count:
            sys.exit(f"eqcheck_job: port {port} not in the header of {top}")
        rest, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", rest, count=1)
        if not count:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text[:match.start(1)] + header + rest + text[match.end(1):]


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="job folder; the reference is in RUN/in/ref.v")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--stages", help="synthesis stages, used as hints")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=7200)
    parser.add_argument("--scan", action="store_true", help="stitched chains: scan_en low, scan_out removed")
    args = parser.parse_args()

    run = os.path.realpath(args.run)
    inputs = os.path.join(run, "in")
    reference = os.path.join(inputs, "ref.v")
    if not os.path.isfile(reference):
        sys.exit(f"eqcheck_job: {reference} is missing")

    text = open(args.netlist).read()
    if args.scan:
        text = strip_outputs(text, args.top, ["scan_out"])
    with open(os.path.join(inputs, "net.v"), "w") as out:
        out.write(text)

    hints = []
    if args.stages and os.path.isdir(args.stages):
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(os.path.realpath(path) for path in args.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clocks)}",
        "control_rule: off",
    ]
    if args.scan:
        lines.append("constants: {scan_en: 0}")
    if hints:
        lines.append(f"hints: {yaml_list(hints)}")
    lines += [
        "report_json: 'report.json'",
        "log_file: 'check.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(run, "job.yaml"), "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
