# -----------------------------------------------------------------------------
# unit_boxes.py
# Cell boxes of a database labelled by unit
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit unit_boxes.py DATABASE BOXES

import collections
import sys

import odb

database_path = sys.argv[1]
boxes_path = sys.argv[2]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()


def unit_of(name):
    name = name.replace("\\", "")
    if not name.startswith("u_"):
        return None
    label = name.split(".")[0].split("/")[0][2:]
    return "resets" if "reset" in label else label


# Registers and macros keep their hierarchical names after flat synthesis,
# and the gates do not. Each gate takes the unit of the nearest named cell
# over the signal nets, and nets with many pins (clocks, resets, scan enable)
# are left out of that search because they cross every unit.
cells = [inst for inst in block.getInsts()
         if inst.isPlaced() and inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")
         and not inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
unit = {}
queue = collections.deque()
for inst in cells:
    label = unit_of(inst.getName())
    if label:
        unit[inst.getName()] = label
        queue.append(inst)

while queue:
    inst = queue.popleft()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        neighbours = net.getITerms()
        if len(neighbours) > 24:
            continue
        for other in neighbours:
            other_inst = other.getInst()
            if other_inst.getName() not in unit:
                unit[other_inst.getName()] = unit[inst.getName()]
                queue.append(other_inst)

with open(boxes_path, "w") as out:
    die = block.getDieArea()
    core = block.getCoreArea()
    out.write(f"die - {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    out.write(f"core - {core.xMin()} {core.yMin()} {core.xMax()} {core.yMax()}\n")

    for inst in cells:
        box = inst.getBBox()
        kind = "macro" if inst.getMaster().isBlock() else "cell"
        label = unit.get(inst.getName(), "other")
        out.write(f"{kind} {label} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                out.write(f"pin - {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

counts = collections.Counter(unit.get(inst.getName(), "other") for inst in cells)
for label, count in sorted(counts.items()):
    print(f"{label:24s} {count:7d}")
