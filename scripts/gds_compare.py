"""Layers on which two GDS files differ, with the layers that a metal-only ECO may change."""
import argparse
import re
import sys

import klayout.db as db


def layer_names(tech_file):
    """(layer, datatype) to name, from the DEF layer map of a KLayout technology file."""
    names = {}
    if tech_file:
        text = open(tech_file).read()
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names[(int(layer), int(datatype))] = name
    return names


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_compare: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_content(top, index, store):
    """Polygons of one layer below the top cell, and the texts of the top cell itself.

    The polygons are kept hierarchical in the shape store, which makes the XOR
    of a whole layer take seconds where a flat one took minutes.
    """
    region = db.Region(top.begin_shapes_rec(index), store)
    texts = set()
    for shape in top.shapes(index).each(db.Shapes.STexts):
        texts.add((shape.text.string, shape.text.x, shape.text.y))
    return region, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tech", help="KLayout technology file whose layer map names the layers")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="names of the layers that may differ, such as M2 V1")
    args = parser.parse_args()

    names = layer_names(args.tech)
    base, base_top = read_top(args.base)
    eco, eco_top = read_top(args.eco)
    if base.dbu != eco.dbu:
        raise SystemExit(f"gds_compare: database units differ ({base.dbu} and {eco.dbu})")
    if base_top.name != eco_top.name:
        raise SystemExit(f"gds_compare: top cells differ ({base_top.name} and {eco_top.name})")

    store = db.DeepShapeStore()
    store.threads = args.threads
    layers = {}
    for layout, side in ((base, 0), (eco, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    changed = []
    for key in sorted(layers):
        name = names.get(key, f"{key[0]}/{key[1]}")
        contents = []
        for top, index in ((base_top, layers[key][0]), (eco_top, layers[key][1])):
            contents.append(layer_content(top, index, store) if index is not None else (db.Region(), set()))
        difference = contents[0][0] ^ contents[1][0]
        area = difference.area() * base.dbu * base.dbu
        texts = len(contents[0][1] ^ contents[1][1])
        if difference.is_empty() and texts == 0:
            continue
        allowed = name in args.allow
        changed.append((name, allowed))
        print(f"gds_compare: {name:10} ({key[0]}/{key[1]}) differs: {difference.count()} polygons, "
              f"{area:.4f} um2, {texts} texts{'' if allowed else ', NOT ALLOWED'}")

    refused = [name for name, allowed in changed if not allowed]
    print(f"gds_compare: {len(layers)} layers compared, {len(changed)} differ"
          f" ({' '.join(name for name, _ in changed) or 'none'})")
    if refused:
        print(f"gds_compare: FAIL, layers outside the allowed set differ: {' '.join(refused)}")
        sys.exit(1)
    print("gds_compare: pass")


if __name__ == "__main__":
    main()
