# -----------------------------------------------------------------------------
# net_picture.py
# PNG of nets from net_boxes.py, one panel for each box list, side by side
# -----------------------------------------------------------------------------
# Run as: $PYTHON_EXE net_picture.py PNG WIDTH BOXES...
#
# Wires are coloured by metal (M2 grey, M3 green, M4 orange, M5 red, M6
# purple, M7 blue, vias black); the driving cell is drawn in red, buffers
# below it in blue and the loads in grey. Panels stand left to right in the
# order of the box lists, on one scale, each framed.

import sys

import klayout.db as kdb
import klayout.lay as lay

png_path = sys.argv[1]
width = int(sys.argv[2])
lists = sys.argv[3:]

styles = [
    ("load", 100, 0xb0b0b0, 0),
    ("M2", 2, 0x707070, 1),
    ("M3", 3, 0x20a040, 1),
    ("M4", 4, 0xd08020, 1),
    ("M5", 5, 0xc03030, 1),
    ("M6", 6, 0x8040c0, 1),
    ("M7", 7, 0x2080e0, 1),
    ("via", 10, 0x000000, 0),
    ("buffer", 101, 0x2040e0, 0),
    ("driver", 102, 0xe02020, 0),
    ("frame", 200, 0x000000, 1),
]
numbers = {name: number for name, number, colour, pattern in styles}

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")

panels = []
for path in lists:
    shapes = []
    for line in open(path):
        kind, layer, *values = line.split()
        x0, y0, x1, y1 = map(int, values)
        name = layer if kind == "wire" else kind
        if name in numbers:
            shapes.append((name, kdb.Box(x0, y0, x1, y1)))
    bound = kdb.Box()
    for name, box in shapes:
        bound += box
    panels.append((shapes, bound.enlarged(2000, 2000)))

offset = 0
outline = kdb.Box()
for shapes, bound in panels:
    move = kdb.Trans(offset - bound.left, -bound.bottom)
    for name, box in shapes:
        top.shapes(layout.layer(numbers[name], 0)).insert(box.transformed(move))
    frame = bound.transformed(move)
    top.shapes(layout.layer(numbers["frame"], 0)).insert(kdb.Path([
        frame.p1, kdb.Point(frame.left, frame.top), frame.p2,
        kdb.Point(frame.right, frame.bottom), frame.p1], 200))
    outline += frame
    offset = frame.right + 4000

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for name, number, colour, pattern in styles:
    props = lay.LayerProperties()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.width = 1
    props.name = name
    view.insert_layer(view.end_layers(), props)

view.zoom_box(kdb.DBox(outline.left * 0.001, outline.bottom * 0.001,
                       outline.right * 0.001, outline.top * 0.001))
height = int(width * outline.height() / outline.width())
view.save_image(png_path, width, height)
print(f"net_picture: {png_path} ({width} x {height}) from {len(lists)} box lists")
