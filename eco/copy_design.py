#!/usr/bin/env python3
"""Writes the design.json of a patched copy with its paths taken from the project's root."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="root of the patched copy, relative to the project's root")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]

    def moved(path):
        target = os.path.join(args.copy, path)
        if not os.path.exists(target):
            sys.exit(f"copy_design: {target} is missing")
        return target

    # RTL, bench and model of the copy; the specification and the flow stay the project's
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    design["model"] = moved(design["model"])
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]

    # The bench runs from the project's root, so every run names the copy's cases.
    if len(bench["data"]) != 1:
        sys.exit(f"copy_design: expected one case folder, found {len(bench['data'])}")
    bench["plusargs"] = [f"{run} +cases={bench['data'][0]}" for run in bench["plusargs"]]

    json.dump(design, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
