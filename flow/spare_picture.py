# picture of a level's placement with its spare cells marked, drawn by KLayout from the DEF
# Variables: def_file, lefs (space separated), out, and used (the metal patch's record, whose
# spare cells are marked apart), which may be empty.

import json
import re

import pya

sizes = {}
for path in lefs.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

used_cells = set()
if "used" in globals() and used:
    used_cells = {entry["cell"] for entry in json.load(open(used))["spares"].values()}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
cells = layout.layer(1, 0)
spares = layout.layer(2, 0)
blocks = layout.layer(3, 0)
outline = layout.layer(4, 0)
connected = layout.layer(5, 0)

units = 1000.0
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        top.shapes(outline).insert(pya.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
    match = component.match(line)
    if not match or match.group(2).startswith(("FILLER", "TAPCELL")):
        continue
    width, height = sizes.get(match.group(2), (0.0, 0.0))
    if width == 0.0:
        continue
    x, y = int(match.group(3)), int(match.group(4))
    if match.group(5) in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + int(width * units), y + int(height * units))
    name = match.group(1).replace("\\", "")
    if name in used_cells:
        layer = connected
    elif name.startswith("spare_"):
        layer = spares
    else:
        layer = blocks if height > 1.0 else cells
    top.shapes(layer).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = top
for layer, color, pattern in ((outline, 0x808080, 1), (blocks, 0x404060, 0), (cells, 0x9090a0, 0), (spares, 0xff2020, 0), (connected, 0x10a010, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
width = int(pya.Box(top.bbox()).width() * 0.001 * 6)
height = int(pya.Box(top.bbox()).height() * 0.001 * 6)
view.save_image(out, max(600, min(width, 3000)), max(600, min(height, 3000)))
