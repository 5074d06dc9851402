# -----------------------------------------------------------------------------
# layout_boxes.py
# Instance, pin and blockage boxes of a database
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit layout_boxes.py DATABASE BOXES [SLICE_SITES]

import sys

import odb

database_path = sys.argv[1]
boxes_path = sys.argv[2]
sites_path = sys.argv[3] if len(sys.argv) > 3 else None

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()

# Slice groups by instance name
groups = {}
if sites_path:
    for line in open(sites_path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        groups[fields[0].replace("\\", "")] = fields[1]

with open(boxes_path, "w") as out:
    die = block.getDieArea()
    core = block.getCoreArea()
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    out.write(f"core {core.xMin()} {core.yMin()} {core.xMax()} {core.yMax()}\n")

    # Placed instances
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            kind = "macro"
        elif inst.getName().replace("\\", "") in groups:
            kind = groups[inst.getName().replace("\\", "")]
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            kind = "tap"
        else:
            kind = "cell"
        out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

    # Signal pins
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                out.write(f"pin {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
