"""Nets whose pins or wiring differ between a base DEF and its ECO, against the ECO's own nets."""
import argparse
import sys

from def_nets import sections, split_statement, statements


def outside(lines, bounds):
    """Lines outside the net sections; the section headers go too, since they hold the net counts."""
    kept = lines[:]
    for first, last in sorted(bounds.values(), reverse=True):
        del kept[first - 1:last]
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--nets", required=True, help="file of the ECO's own nets, one a line")
    args = parser.parse_args()

    with open(args.nets) as file:
        own = {line.strip() for line in file if line.strip()}
    base, base_bounds = sections(args.base)
    eco, eco_bounds = sections(args.eco)

    # Everything outside the net sections, cells and pins among it, must be the same text.
    faults = 0
    if outside(base, base_bounds) != outside(eco, eco_bounds):
        print("def_wiring_compare: FAIL, the DEFs differ outside their net sections")
        faults += 1

    changed = set()
    for section in ("SPECIALNETS", "NETS"):
        base_nets = statements(base, *base_bounds[section])
        eco_nets = statements(eco, *eco_bounds[section])
        compared = 0
        for name in sorted(set(base_nets) | set(eco_nets)):
            if name not in base_nets or name not in eco_nets:
                print(f"def_wiring_compare: {section} {name} is only in the {'ECO' if name in eco_nets else 'base'}")
                changed.add(name)
                continue
            compared += 1
            base_pins, base_wiring = split_statement("".join(base[slice(*base_nets[name])]))
            eco_pins, eco_wiring = split_statement("".join(eco[slice(*eco_nets[name])]))
            what = [part for part, same in (("pins", base_pins == eco_pins), ("wiring", base_wiring == eco_wiring))
                    if not same]
            if what:
                changed.add(name)
                print(f"def_wiring_compare: {section} {name}: {' and '.join(what)} differ"
                      f"{'' if name in own else ', NOT AN ECO NET'}")
        print(f"def_wiring_compare: {section} {compared} nets in both")

    foreign = sorted(changed - own)
    print(f"def_wiring_compare: {len(changed)} nets differ, {len(own)} ECO nets, "
          f"{len(own - changed)} ECO nets unchanged")
    if foreign:
        print(f"def_wiring_compare: FAIL, {len(foreign)} nets outside the ECO differ: {' '.join(foreign[:20])}")
        faults += 1
    if faults:
        sys.exit(1)
    print("def_wiring_compare: pass")


if __name__ == "__main__":
    main()
