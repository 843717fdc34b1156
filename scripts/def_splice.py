"""Wiring of the ECO's nets from the routing session's DEF, spliced into the edited DEF."""
import argparse

from def_nets import sections, split_statement, statements


def vias(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("VIAS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END VIAS"))
    return lines[start:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF with the netlist edits and no wires on the ECO's nets")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file of the ECO's nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as file:
        nets = [line.strip() for line in file if line.strip()]
    edited, edited_bounds = sections(args.edited)
    routed, routed_bounds = sections(args.routed)
    edited_nets = statements(edited, *edited_bounds["NETS"])
    routed_nets = statements(routed, *routed_bounds["NETS"])

    # The routing session must have used only the vias that the DEF already defines.
    if vias(edited) != vias(routed):
        raise SystemExit("def_splice: the routing session's DEF defines other vias")

    replacements = {}
    for name in nets:
        if name not in edited_nets or name not in routed_nets:
            raise SystemExit(f"def_splice: net {name} is missing from {'the edited' if name not in edited_nets else 'the routed'} DEF")
        old = "".join(edited[slice(*edited_nets[name])])
        new = "".join(routed[slice(*routed_nets[name])])
        if split_statement(old)[0] != split_statement(new)[0]:
            raise SystemExit(f"def_splice: net {name} has other pins in the routed DEF")
        replacements[edited_nets[name][0]] = (edited_nets[name][1], new)

    with open(args.out, "w") as file:
        index = 0
        while index < len(edited):
            if index in replacements:
                end, text = replacements[index]
                file.write(text)
                index = end
            else:
                file.write(edited[index])
                index += 1
    print(f"def_splice: wiring of {len(nets)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
