#!/usr/bin/env python3
"""The worst setup paths of a sign-off timing run, from its sta.tsv (mode and corner folder)."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    paths = []
    with open(args.tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
                continue
            if len(fields) != 7:
                sys.exit(f"worst_paths: unparsed slack line: {line.strip()}")
            paths.append((float(fields[4]), fields[6], fields[5]))
    if not paths:
        sys.exit(f"worst_paths: no setup slack in {args.tsv}")
    paths.sort()
    print("slack (ps) | from | to")
    for slack, start, end in paths[:args.count]:
        print(f"{slack * 1000:+.1f} | {start} | {end}")


if __name__ == "__main__":
    main()
