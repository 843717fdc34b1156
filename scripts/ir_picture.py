# Static IR drop map of each supply net from the voltage files of the sign-off ir check (run by klayout -zz)
import csv
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_shapes import read_def, read_lef  # noqa: E402

BIN_UM = 2.0
SCALE = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#fee090", "#fdae61", "#f46d43", "#d73027"]


def fail(message):
    print(f"ir_picture: {message}")
    sys.exit(1)


try:
    die, placed = read_def(def_file, read_lef(lefs.split()))
except ValueError as error:
    fail(error)
macros = [corners for _, _, corners, block in placed if block]

# Worst drop of each bin, per net
maps = {}
for net in ("VDD", "VSS"):
    script = os.path.join(ir_dir, f"{net}.tcl")
    voltages = os.path.join(ir_dir, f"{net}.voltage.csv")
    if not (os.path.exists(script) and os.path.exists(voltages)):
        fail(f"the ir check left no {net}.tcl or {net}.voltage.csv in {ir_dir}")
    supply = re.search(r'set ::so::volts "([0-9.]+)"', open(script).read())
    if not supply:
        fail(f"no supply voltage in {script}")
    supply = float(supply.group(1))
    ground = re.search(r"GROUND|VSS", net) is not None
    bins = {}
    with open(voltages) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            key = (int(float(row["X location"]) // BIN_UM), int(float(row["Y location"]) // BIN_UM))
            bins[key] = max(bins.get(key, 0.0), drop)
    if not bins:
        fail(f"{voltages} holds no pin")
    maps[net] = (supply, bins)

worst = max(max(bins.values()) for _, bins in maps.values())
step = max(1, int(worst * 1000 / len(SCALE)) + 1) / 1000

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
nodes = []


def layer(number, fill, frame, pattern):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(fill.lstrip("#"), 16) if fill else 0
    node.frame_color = int(frame.lstrip("#"), 16)
    node.dither_pattern = pattern
    node.width = 1
    nodes.append(node)
    return top.shapes(layout.layer(number, 0))


levels = [layer(number + 1, colour, colour, 0) for number, colour in enumerate(SCALE)]
outlines = layer(100, None, "#000000", 1)
texts = layer(101, None, "#000000", 1)

height = die[3] - die[1]
gap = 14.0
for panel, net in enumerate(("VDD", "VSS")):
    supply, bins = maps[net]
    shift = -panel * (height + gap)
    for (column, row), drop in bins.items():
        level = min(int(drop / step), len(SCALE) - 1)
        x0, y0 = column * BIN_UM, row * BIN_UM + shift
        levels[level].insert(pya.DBox(x0, y0, x0 + BIN_UM, y0 + BIN_UM))
    outlines.insert(pya.DBox(die[0], die[1] + shift, die[2], die[3] + shift))
    for box in macros:
        outlines.insert(pya.DBox(box[0], box[1] + shift, box[2], box[3] + shift))
    worst_net = max(bins.values())
    title = pya.DText(f"{net}: worst drop {1000 * worst_net:.1f} mV, {100 * worst_net / supply:.2f}% of {supply:.2f} V",
                      pya.DTrans(die[0], die[3] + shift + 4.0))
    title.valign = pya.DText.VAlignCenter
    texts.insert(title)

# Colour scale
bottom = die[1] - (height + gap) - 6.0
for number, shapes in enumerate(levels):
    x = die[0] + number * 58.0
    shapes.insert(pya.DBox(x, bottom - 1.5, x + 4.0, bottom + 1.5))
    label = pya.DText(f"{1000 * number * step:.0f} to {1000 * (number + 1) * step:.0f} mV", pya.DTrans(x + 6.0, bottom))
    label.valign = pya.DText.VAlignCenter
    texts.insert(label)

view.show_layout(layout, False)
view.clear_layers()
for node in nodes:
    view.insert_layer(view.end_layers(), node)
view.max_hier()
target = pya.DBox(die[0] - 2.0, bottom - 4.0, die[2] + 2.0, die[3] + 8.0)
pixels = int(globals().get("picture_width", 1200))
view.zoom_box(target)
view.save_image(png, pixels, int(pixels * target.height() / target.width()))
print(f"ir_picture: {png}, worst drop {1000 * worst:.1f} mV over {len(maps)} nets")
