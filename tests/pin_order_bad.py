#!/usr/bin/env python3
"""Bad input for the pin order check: a copy of an abstract with the
rectangles of the two middle neighbouring signal pins of one edge swapped,
so that both pins stay on the edge and only their order changes."""
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/scripts")
import pin_order  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--edge", required=True, choices=pin_order.EDGES)
    args = parser.parse_args()
    text = open(args.lef).read()
    width, height, pins, _ = pin_order.read_lef(args.lef)
    names = pin_order.by_edge(pins)[args.edge]
    if len(names) < 2:
        sys.exit("pin_order_bad: the %s edge has fewer than two pins" % args.edge)
    first, second = names[len(names) // 2 - 1], names[len(names) // 2]
    rects = {}
    for name in (first, second):
        match = re.search(r"^(\s*PIN %s\s*$.*?RECT\s+)([^;]+)(;)" % re.escape(name), text, re.S | re.M)
        if not match:
            sys.exit("pin_order_bad: no rectangle for pin %s" % name)
        rects[name] = match
    swapped = {first: rects[second].group(2), second: rects[first].group(2)}
    for name in sorted(rects, key=lambda n: rects[n].start(), reverse=True):
        match = rects[name]
        text = text[:match.start(2)] + swapped[name] + text[match.end(2):]
    open(args.out, "w").write(text)
    print("pin_order_bad: %s and %s swapped on the %s edge in %s" % (first, second, args.edge, args.out))


if __name__ == "__main__":
    main()
