# -----------------------------------------------------------------------------
# unit_picture.py
# PNG of a placement coloured by unit
# -----------------------------------------------------------------------------
# Run as: $PYTHON_EXE unit_picture.py BOXES PNG WIDTH

import sys

import klayout.db as kdb
import klayout.lay as lay

boxes_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3])

palette = [
    0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
    0xe377c2, 0xbcbd22, 0x17becf, 0x393b79, 0x7f7f7f,
]

entries = [line.split() for line in open(boxes_path)]
units = sorted({label for kind, label, *rest in entries if kind == "cell" and label != "other"})
colours = {label: palette[index % len(palette)] for index, label in enumerate(units)}
colours["other"] = 0xd0d0d0

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
names = units + ["other", "macro", "pin", "core", "die", "legend"]
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}

# Cells, macro frames, pins and outlines
die = None
for kind, label, *values in entries:
    box = kdb.Box(*map(int, values))
    if kind in ("die", "core"):
        region = kdb.Region(box)
        top.shapes(layers[kind]).insert(region - region.sized(-300))
        if kind == "die":
            die = box
    elif kind == "macro":
        top.shapes(layers[label if label in layers else "other"]).insert(box)
        region = kdb.Region(box)
        top.shapes(layers["macro"]).insert(region - region.sized(-600))
    elif kind == "pin":
        top.shapes(layers["pin"]).insert(box.enlarged(1200, 1200))
    else:
        top.shapes(layers[label]).insert(box)

# Legend beside the die
step = die.height() // (len(units) + 2)
x = die.right + die.width() // 40
for index, label in enumerate(units + ["other"]):
    y = die.top - (index + 1) * step
    top.shapes(layers[label]).insert(kdb.Box(x, y, x + step * 6 // 10, y + step * 6 // 10))
    text = kdb.Text(label, kdb.Trans(x + step, y + step // 10))
    text.size = step // 2
    top.shapes(layers["legend"]).insert(text)
top.shapes(layers["legend"]).insert(kdb.Box(x + step * 14, die.bottom, x + step * 14 + 1, die.bottom + 1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(step // 2 * layout.dbu))
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()

frames = {"macro": 0x000000, "pin": 0xa000a0, "core": 0x808080, "die": 0x000000, "legend": 0x000000}
for index, name in enumerate(names):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    colour = colours.get(name, frames.get(name, 0x000000))
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
bbox = top.bbox()
height = int(width * bbox.height() / bbox.width())
view.save_image(png_path, width, height)
