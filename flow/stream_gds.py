import os
import re
import sys

import pya

# layer map of the kit, LEF files by their full paths
# The technology file names its LEF relative to the DEF's folder, which drops the vias of a DEF
# read from elsewhere, so the LEF files are given here in full.
technology = pya.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layout_files = []

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# cells take their layouts from the kit's GDS, vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# the design alone, without the GDS files' other cells
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"{cell.name}: no layout in the kit, left as an empty cell")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1

# pins
# The DEF's pin shapes come on the pin datatype only. They are copied to the drawn metal, so that the
# wires of the level above meet real metal at the partition's edge.
pin_datatype = 251
copied = 0
for metal in range(1, 10):
    number = 10 * metal + 9 if metal == 1 else 10 * metal
    source = result.find_layer(number, pin_datatype)
    if source is None:
        continue
    target = result.layer(number, 0)
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)
print(f"pin shapes copied to drawn metal: {copied}")

result.write(out)
print(f"wrote {out}")
sys.exit(1 if errors else 0)
