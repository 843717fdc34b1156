# Picture of a placed or routed DEF, cells coloured by unit and macros outlined (run by klayout -zz)
# Only cells are drawn, so the power grid and all other wiring stay out of the picture.
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_shapes import read_def, read_lef  # noqa: E402

PALETTE = ["#d62728", "#1f77b4", "#2ca02c", "#ff7f0e", "#9467bd", "#17becf", "#e377c2", "#8c564b", "#bcbd22"]
CLOCK_TREE = "clock tree"
SPARES = "spare cells"
LEFT_OUT = {"fill, tap and decap"}


def fail(message):
    print(f"unit_picture: {message}")
    sys.exit(1)


unit_of = {}
with open(units) as handle:
    handle.readline()
    for line in handle:
        name, _, unit = line.rstrip("\n").split("\t")
        unit_of[name] = unit

try:
    die, placed = read_def(def_file, read_lef(lefs.split()))
except ValueError as error:
    fail(error)
if not placed:
    fail(f"no placed components in {def_file}")

boxes = {}
macros = []
for name, master, corners, block in placed:
    if name not in unit_of:
        fail(f"{name} has no unit in {units}")
    if block:
        macros.append(pya.DBox(*corners))
    elif unit_of[name] not in LEFT_OUT:
        boxes.setdefault(unit_of[name], []).append(pya.DBox(*corners))
if not macros:
    fail(f"no macro in {def_file}")

# Spare clusters framed, spares taken by an ECO (used, a list of names) ringed
used_names = set(globals().get("used", "").split())
clusters = {}
used_boxes = []
for name, master, corners, block in placed:
    if unit_of.get(name) == SPARES:
        box = pya.DBox(*corners)
        cluster = name.split("_")[1]
        clusters[cluster] = clusters.get(cluster, pya.DBox()) + box
        if name in used_names:
            used_boxes.append(box.enlarged(1.5, 1.5))
missing = used_names - {name for name, _, _, _ in placed}
if missing:
    fail(f"used spares not in {def_file}: {' '.join(sorted(missing))}")

# Units by cell count, with a colour each; the clock tree is grey and the spares black
order = sorted((unit for unit in boxes if unit not in (CLOCK_TREE, SPARES)), key=lambda unit: -len(boxes[unit]))
if len(order) > len(PALETTE):
    fail(f"{len(order)} units, but only {len(PALETTE)} colours")
colours = dict(zip(order, PALETTE))
if CLOCK_TREE in boxes:
    order.append(CLOCK_TREE)
    colours[CLOCK_TREE] = "#808080"
if SPARES in boxes:
    order.append(SPARES)
    colours[SPARES] = "#000000"
    boxes[SPARES] += [box.enlarged(1.0, 1.0) for box in clusters.values()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tsu")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")


def add_layer(number, fill, frame, pattern):
    index = layout.layer(number, 0)
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(fill.lstrip("#"), 16) if fill else 0
    node.frame_color = int(frame.lstrip("#"), 16)
    node.dither_pattern = pattern
    node.width = 1
    return index, node


nodes = []
columns = 4
column_width = (die[2] - die[0]) / columns
for number, unit in enumerate(order, start=1):
    index, node = add_layer(number, colours[unit], colours[unit], 0)
    nodes.append(node)
    for box in boxes[unit]:
        top.shapes(index).insert(box)

    # Legend below the die, four entries a row
    x = die[0] + column_width * ((number - 1) % columns)
    y = die[1] - 5.0 - 6.0 * ((number - 1) // columns)
    top.shapes(index).insert(pya.DBox(x, y - 1.5, x + 4.0, y + 1.5))
    text_index, text_node = add_layer(100 + number, None, "#000000", 1)
    nodes.append(text_node)
    count = len(boxes[unit]) - (len(clusters) if unit == SPARES else 0)
    text = f"{unit} ({count:,} in {len(clusters)} clusters)" if unit == SPARES else f"{unit} ({count:,} cells)"
    label = pya.DText(text, pya.DTrans(x + 6.0, y))
    label.valign = pya.DText.VAlignCenter
    top.shapes(text_index).insert(label)
legend_entries = len(order)

# Used spares, with a legend entry after the units
if used_boxes:
    used_index, used_node = add_layer(150, None, "#ff00ff", 1)
    used_node.width = 3
    nodes.append(used_node)
    for box in used_boxes:
        top.shapes(used_index).insert(box)
    x = die[0] + column_width * (legend_entries % columns)
    y = die[1] - 5.0 - 6.0 * (legend_entries // columns)
    top.shapes(used_index).insert(pya.DBox(x, y - 1.5, x + 4.0, y + 1.5))
    text_index, text_node = add_layer(151, None, "#000000", 1)
    nodes.append(text_node)
    label = pya.DText(f"spares used ({len(used_boxes)}, ringed)", pya.DTrans(x + 6.0, y))
    label.valign = pya.DText.VAlignCenter
    top.shapes(text_index).insert(label)
    legend_entries += 1
legend_y = die[1] - 5.0 - 6.0 * ((legend_entries - 1) // columns)

# Die and macros as outlines
outline_index, outline_node = add_layer(200, None, "#000000", 1)
nodes.append(outline_node)
top.shapes(outline_index).insert(pya.DBox(*die))
for box in macros:
    top.shapes(outline_index).insert(box)
    top.shapes(outline_index).insert(pya.DText("SRAM", pya.DTrans(box.center().x - 5.0, box.center().y - 1.5)))

view.show_layout(layout, False)
view.clear_layers()
for node in nodes:
    view.insert_layer(view.end_layers(), node)
view.max_hier()
target = pya.DBox(die[0] - 2.0, legend_y - 4.0, die[2] + 2.0, die[3] + 2.0)
pixels = int(globals().get("picture_width", 1200))
view.zoom_box(target)
view.save_image(png, pixels, int(pixels * target.height() / target.width()))
print(f"unit_picture: {png}, {len(order)} groups, {len(macros)} macros")
