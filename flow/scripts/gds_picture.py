# -----------------------------------------------------------------------------
# gds_picture.py
# PNG of a routed layout from its GDS: the signal metals M3 to M7
# -----------------------------------------------------------------------------
# Run as: $PYTHON_EXE gds_picture.py GDS PNG WIDTH
#
# Each metal gets its own colour, with the upper metals on top, so that the
# routing's density shows layer by layer. M2 (the cells' rails and pins) and
# the M8 and M9 grid would hide the rest and are left out; M5 to M7 carry the
# lower grid straps as well. The SRAM macros have no layout in the GDS; their
# outlines come from the database as a box list (layout_boxes.py), given as a
# fourth argument.

import sys

import klayout.db as kdb
import klayout.lay as lay

gds_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3])
boxes_path = sys.argv[4] if len(sys.argv) > 4 else None

# ASAP7 GDS layers (the platform's layer properties) and their colours
metals = [
    ("M3", 30, 0x20a040),
    ("M4", 40, 0xd08020),
    ("M5", 50, 0xc03030),
    ("M6", 60, 0x8040c0),
    ("M7", 70, 0x2080e0),
]

# Only the top cell's own shapes, the router's wires and the grid's straps;
# cells and via cells are left out.
source = kdb.Layout()
source.read(gds_path)
layout = kdb.Layout()
layout.dbu = source.dbu
top = layout.create_cell("TOP")
for name, number, colour in metals:
    index = source.find_layer(number, 0)
    if index is not None:
        top.shapes(layout.layer(number, 0)).insert(source.top_cell().shapes(index))
outline = source.top_cell().dbbox()

# Macro outlines from the box list, as a layer of their own
macro_layer = layout.layer(200, 0)
if boxes_path:
    for line in open(boxes_path):
        kind, *values = line.split()
        if kind == "macro":
            x0, y0, x1, y1 = map(int, values)
            scale = 0.001 / layout.dbu
            box = kdb.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))
            top.shapes(macro_layer).insert(kdb.Polygon(box))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.text_visible = False
index = view.show_layout(layout, False)
view.max_hier()

for name, number, colour in metals:
    props = lay.LayerProperties()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    props.name = name
    view.insert_layer(view.end_layers(), props)

props = lay.LayerProperties()
props.source = "200/0@1"
props.fill_color = 0x3050a0
props.frame_color = 0x000000
props.dither_pattern = 5
props.width = 2
view.insert_layer(view.end_layers(), props)

view.zoom_box(outline)
box = outline
height = int(width * box.height() / box.width()) if box.width() > 0 else width
view.save_image(png_path, width, height)
print(f"gds_picture: {png_path} ({width} x {height}) from {gds_path}")
