# -----------------------------------------------------------------------------
# layout_picture.py
# PNG of a layout from its box list
# -----------------------------------------------------------------------------
# Run as: $PYTHON_EXE layout_picture.py BOXES PNG WIDTH

import sys

import klayout.db as kdb
import klayout.lay as lay

boxes_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3])

# Colours by kind, drawn in this order
colours = {
    "cell":  0xd8d8d8,
    "tap":   0xd8d8d8,
    "macro": 0x3050a0,
    "input": 0xe03020,
    "trial": 0x20a0e0,
    "lane":  0x20b040,
    "pin":   0xa000a0,
    "core":  0x808080,
    "die":   0x000000,
}
order = list(colours)

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}

# Outlines as frames, everything else filled
for line in open(boxes_path):
    kind, *values = line.split()
    if kind not in layers:
        continue
    x0, y0, x1, y1 = map(int, values)
    box = kdb.Box(x0, y0, x1, y1)
    if kind in ("die", "core"):
        region = kdb.Region(box)
        top.shapes(layers[kind]).insert(region - region.sized(-200))
    else:
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

for index, kind in enumerate(order):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.fill_color = colours[kind]
    properties.frame_color = 0x909090 if kind in ("cell", "tap") else colours[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
bbox = top.bbox()
height = int(width * bbox.height() / bbox.width())
view.save_image(png_path, width, height)
