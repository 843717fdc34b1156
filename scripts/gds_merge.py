# GDS of the final DEF with the kit's cell layouts merged in (run by klayout -zz)
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)

layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)
top_index = layout.cell(design_name).cell_index()

# The DEF reader fills each cell from its LEF abstract. Those are cleared so that
# the kit's GDS gives the cells their layout, while the vias and fill that the
# DEF itself defines keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

for path in in_files.split():
    print(f"gds_merge: reading {path}")
    layout.read(path)

# Top cell and its tree only
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

# Empty and orphan cells
errors = 0
allowed_empty = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed_empty and allowed_empty.match(cell.name):
            print(f"gds_merge: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds_merge: ERROR {cell.name} has no layout in the kit's GDS")
            errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"gds_merge: ERROR {cell.name} is an orphan cell")
        errors += 1

# KLayout writes the current time into the library and every cell record by
# default. The dates are written as zero instead, so that one DEF always gives
# the same bytes.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
merged.write(out_file, options)
print(f"gds_merge: wrote {out_file}")
sys.exit(1 if errors else 0)
