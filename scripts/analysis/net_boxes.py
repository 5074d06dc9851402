# -----------------------------------------------------------------------------
# net_boxes.py
# Routed wires and cells of the nets that a net's loads reach through buffers
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit net_boxes.py DATABASE PIN UP BOXES
#
# PIN (INSTANCE/TERM) names a load of the net to draw. From its net the
# script goes UP buffers back towards the source, and from there forward
# through every buffer below, so that a test enable net and the buffers
# that split it are drawn whole.
# Each line of BOXES is KIND LAYER XMIN YMIN XMAX YMAX in database units:
# kind "wire" for a wire shape (via shapes as layer "via"), "driver" for
# the cell that drives the first net, "buffer" for a buffer below it and
# "load" for any other cell on the nets.

import sys

import odb

database_path, pin_name, up, boxes_path = sys.argv[1:5]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()

inst_name, term_name = pin_name.rsplit("/", 1)
inst = block.findInst(inst_name)
if inst is None:
    inst = block.findInst(inst_name.replace("[", "\\[").replace("]", "\\]"))
if inst is None:
    sys.exit(f"net_boxes: no cell {inst_name}")
first = inst.findITerm(term_name).getNet()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def is_buffer(cell):
    return cell.getMaster().getName().startswith("BUF")


for level in range(int(up)):
    cell = driver(first)
    if cell is None or not is_buffer(cell):
        sys.exit(f"net_boxes: {first.getName()} has no buffer as its driver")
    first = cell.findITerm("A").getNet()


# The nets below the first net's driver: the first net and each net that a
# buffer on it drives, and so on
nets = [first]
seen = {first.getName()}
index = 0
while index < len(nets):
    for iterm in nets[index].getITerms():
        cell = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(cell):
            for out in cell.getITerms():
                net = out.getNet()
                if out.isOutputSignal() and net is not None and net.getName() not in seen:
                    seen.add(net.getName())
                    nets.append(net)
    index += 1

top_driver = driver(first)
with open(boxes_path, "w") as out:
    for net in nets:
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    box = item.shape
                    layer = "via" if box.isVia() else item.layer.getName()
                    out.write(f"wire {layer} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for iterm in net.getITerms():
            cell = iterm.getInst()
            box = cell.getBBox()
            if cell == top_driver:
                kind = "driver"
            elif is_buffer(cell):
                kind = "buffer"
            else:
                kind = "load"
            out.write(f"{kind} - {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
print(f"net_boxes: {len(nets)} nets from {first.getName()}")
