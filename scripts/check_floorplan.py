#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py
# Placed design against the floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import sys

from openroad import Design, Tech

ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.02
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
MACROS = {"fakeram7_64x256": 5, "fakeram7_64x28": 1}
SOUTH_LAYERS = {"M5", "M7"}
WEST_LAYERS = {"M4", "M6"}
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}
CORE_CHAINS = 16
RING_CHAIN = 16

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--db", help="placed OpenROAD database")
source.add_argument("--def", dest="def_file", help="placed DEF, read with the platform's technology LEF")
parser.add_argument("--config", action="append", default=[],
                    help="make file with the flow's settings, repeated for generated ones")
parser.add_argument("--pin-order", default="flow/pin_order.txt")
parser.add_argument("--area-record", default="build/flow/reports/asap7/maracayo_ckc/base/floorplan_size.txt")
parser.add_argument("--chains", type=int, default=1, help="0 where scan chains are not stitched yet")
parser.add_argument("--legalized", type=int, default=0,
                    help="1 where cells are legalized, so that none may lie in a halo")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

# Misses listed in the pending file under floorplan-CHECK are printed as OPEN
# and do not fail the run, but a row with nothing under it does.
pending = set()
if pathlib.Path(args.pending).exists():
    for line in pathlib.Path(args.pending).read_text().splitlines():
        if line.startswith("floorplan-"):
            pending.add(line.split()[0])
open_keys = set()
passed = 0
failed = 0


def report(success, check, detail):
    global passed, failed
    key = "floorplan-" + check.replace(" ", "-")
    if success:
        verdict = "PASS"
        passed += 1
    elif key in pending:
        verdict = "OPEN"
        open_keys.add(key)
    else:
        verdict = "FAIL"
        failed += 1
    print(f"{verdict} {check}: {detail}")


# =============================================================================
# Flow settings
# =============================================================================

settings = {}
assignment = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?::=|\?=|=)\s*([^#]*?)\s*(?:#.*)?$")
for path in [pathlib.Path(name) for name in args.config]:
    if not path.exists():
        report(False, "settings", f"{path} does not exist")
        continue
    for line in path.read_text().splitlines():
        match = assignment.match(line)
        if match:
            settings[match.group(1)] = match.group(2).replace("$(FLOW_DIR)", str(path.parent))

# =============================================================================
# Database
# =============================================================================

tech = Tech()
design = Design(tech)
if args.db:
    design.readDb(args.db)
else:
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    tech.readLef(str(flow_home / "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    design.readDef(args.def_file)
block = design.getBlock()
if block is None:
    sys.exit("check_floorplan: the database holds no block")

dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def microns(value):
    return value / dbu


# =============================================================================
# Outline
# =============================================================================

width = microns(die.dx())
height = microns(die.dy())
ratio = width / height if height else 0.0
report(abs(ratio - ASPECT_RATIO) <= ASPECT_RATIO * ASPECT_TOLERANCE and width > height, "outline",
       f"die {width:.2f} x {height:.2f} um, width/height {ratio:.3f} (target {ASPECT_RATIO} within "
       f"{ASPECT_TOLERANCE:.0%}, long edge south)")

# =============================================================================
# Utilization
# =============================================================================

# Starting utilization is the area that the flow records for the floorplan
# (cells after synthesis, their scan growth and the macros) over the core.
core_area = microns(core.dx()) * microns(core.dy())
record_path = pathlib.Path(args.area_record)
if not record_path.exists():
    report(False, "utilization", f"{record_path} does not exist")
else:
    areas = re.findall(r"^Placed area at the floorplan\s+([0-9.]+)\s*$", record_path.read_text(), re.MULTILINE)
    if not areas or core_area <= 0:
        report(False, "utilization", f"no placed area in {record_path}, or an empty core")
    else:
        utilization = 100.0 * float(areas[-1]) / core_area
        report(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization",
               f"{float(areas[-1]):.0f} um2 over a core of {core_area:.0f} um2 is {utilization:.1f}% "
               f"(target {UTILIZATION_PCT:.0f} within {UTILIZATION_TOLERANCE_PCT:.0f})")
if "CORE_UTILIZATION" in settings:
    report(abs(float(settings["CORE_UTILIZATION"]) - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           "utilization", f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']}")

# =============================================================================
# Pins
# =============================================================================


def pin_side(name):
    if name.startswith(("rd_", "cr_")) or name == "queue_almost_full":
        return "south", SOUTH_LAYERS
    if name in ("clk", "rst_n", "ring_clk", "ring_rst_n", "test_mode") or name.startswith(("ring_", "scan_")):
        return "west", WEST_LAYERS
    return None, set()


def box_edge(box):
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


signal_terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
supply_terms = [term for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")]
misplaced = []
positions = {"south": [], "west": []}
for term in signal_terms:
    name = term.getName()
    side, layers = pin_side(name)
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if side is None:
        misplaced.append(f"{name} belongs to no edge")
    elif not boxes:
        misplaced.append(f"{name} is not placed")
    else:
        for box in boxes:
            edge = box_edge(box)
            layer = box.getTechLayer().getName()
            if edge != side:
                misplaced.append(f"{name} is on the {edge} edge, not the {side}")
            elif layer not in layers:
                misplaced.append(f"{name} is on {layer}, not {' or '.join(sorted(layers))}")
        box = boxes[0]
        centre = box.xMin() + box.xMax() if side == "south" else box.yMin() + box.yMax()
        positions[side].append((centre, name))
for line in misplaced[:20]:
    report(False, "pins", line)
if len(misplaced) > 20:
    report(False, "pins", f"{len(misplaced) - 20} more pins are misplaced")
if not signal_terms:
    report(False, "pins", "the block has no signal pins")
elif not misplaced:
    report(True, "pins", f"{len(positions['south'])} on the south edge on M5/M7, "
                         f"{len(positions['west'])} on the west edge on M4/M6")

# Order along each edge, as the pin-order file gives it
order_path = pathlib.Path(args.pin_order)
if not order_path.exists():
    report(False, "pin order", f"{order_path} does not exist")
else:
    listed = {"south": [], "west": []}
    for line in order_path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in listed:
            listed[fields[0]].append(fields[2])
    for side in ("south", "west"):
        placed = [name for _, name in sorted(positions[side])]
        wanted = [name for name in listed[side] if name in placed]
        first = next((index for index, pair in enumerate(zip(placed, wanted)) if pair[0] != pair[1]), None)
        if len(placed) != len(listed[side]):
            report(False, "pin order", f"{side} edge holds {len(placed)} pins, the file lists {len(listed[side])}")
        elif first is not None:
            report(False, "pin order", f"{side} edge has {placed[first]} where the file has {wanted[first]}")
        else:
            report(True, "pin order", f"{side} edge follows {order_path}")

# =============================================================================
# Macros
# =============================================================================

macros = [instance for instance in block.getInsts() if instance.getMaster().isBlock()]
counts = {}
for instance in macros:
    counts[instance.getMaster().getName()] = counts.get(instance.getMaster().getName(), 0) + 1
report(counts == MACROS, "macros", f"{counts} placed, {MACROS} expected")

# Orientation: every signal pin of an SRAM must face west. The flow's macro
# script names the orientations it uses, and each macro must have one of them.
macro_script = settings.get("MACRO_PLACEMENT_TCL", "")
allowed = set()
if macro_script and pathlib.Path(macro_script).exists():
    allowed = set(re.findall(r"(?:-orient|setOrient)\s+(R0|R90|R180|R270|MX|MY|MXR90|MYR90)\b",
                             pathlib.Path(macro_script).read_text()))
for instance in macros:
    box = instance.getBBox()
    facing = {"west" if term.getBBox().xMin() <= box.xMin() + dbu else "elsewhere"
              for term in instance.getITerms()
              if term.getSigType() not in ("POWER", "GROUND") and term.getMTerm().getMPins()}
    orient = instance.getOrient()
    report(facing == {"west"} and (not allowed or orient in allowed), "macro orientation",
           f"{instance.getName()} is {orient} ({', '.join(sorted(allowed)) or 'no orientation'} in "
           f"{macro_script or 'no macro script'}), signal pins facing {' and '.join(sorted(facing)) or 'nothing'}")
if macros and not allowed:
    report(False, "macro orientation", "the flow's settings name no macro orientation")

# Keep-outs: no row within the halo that the flow sets, and once cells are
# legalized, no cell. Global placement still lets cells float over the halo.
halo_x = float(settings.get("MACRO_ROWS_HALO_X", settings.get("MACRO_PLACE_HALO", "0").split()[0]) or 0)
halo_y = float(settings.get("MACRO_ROWS_HALO_Y", settings.get("MACRO_PLACE_HALO", "0").split()[-1]) or 0)
if halo_x <= 0 or halo_y <= 0:
    report(False, "halo", f"the flow's settings give a halo of {halo_x} x {halo_y} um")
elif macros:
    intruders = []
    for instance in macros:
        box = instance.getBBox()
        x0 = box.xMin() - int(halo_x * dbu)
        y0 = box.yMin() - int(halo_y * dbu)
        x1 = box.xMax() + int(halo_x * dbu)
        y1 = box.yMax() + int(halo_y * dbu)
        for row in block.getRows():
            area = row.getBBox()
            if area.xMin() < x1 and area.xMax() > x0 and area.yMin() < y1 and area.yMax() > y0:
                intruders.append(f"row {row.getName()} at {instance.getName()}")
        for other in block.getInsts() if args.legalized else []:
            if other.getMaster().isBlock() or not other.isPlaced():
                continue
            area = other.getBBox()
            if area.xMin() < x1 and area.xMax() > x0 and area.yMin() < y1 and area.yMax() > y0:
                intruders.append(f"{other.getName()} at {instance.getName()}")
    inside = "rows or cells" if args.legalized else "rows"
    report(not intruders, "halo", f"{halo_x} x {halo_y} um around {len(macros)} macros, "
                                  f"{len(intruders)} {inside} inside" +
                                  (f" ({', '.join(intruders[:5])})" if intruders else ""))

# =============================================================================
# Layers
# =============================================================================

for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
    layer = settings.get(key)
    report(layer in SIGNAL_LAYERS, "routing layers", f"{key} is {layer} (M1 to M7)")

supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() is not None:
                    supply_layers.add(box.getTechLayer().getName())
report(SUPPLY_LAYERS <= supply_layers, "power", f"supply straps on {', '.join(sorted(supply_layers)) or 'nothing'}")
pin_layers = {box.getTechLayer().getName() for term in supply_terms for pin in term.getBPins() for box in pin.getBoxes()}
report(pin_layers == {"M9"}, "power", f"supply pins on {', '.join(sorted(pin_layers)) or 'nothing'} (M9)")
high_signals = [term.getName() for term in signal_terms
                for pin in term.getBPins() for box in pin.getBoxes()
                if box.getTechLayer().getName() in SUPPLY_LAYERS]
report(not high_signals, "power", f"{len(high_signals)} signal pins on M8 or M9")

# =============================================================================
# Scan chains
# =============================================================================


def is_scan_flop(instance):
    return instance.getMaster().getName().startswith("SDF")


# No Liberty is read here, so Design.isBuffer() knows no cell. Buffers,
# hold-delay cells and inverters are told by the kit's cell names.
PASS_THROUGH = ("BUF", "HB", "INV")


def passes_through(master):
    return master.getName().startswith(PASS_THROUGH)


def follow(net, seen):
    """Scan inputs and block outputs reached from a net through buffers and inverters."""
    found = []
    for term in net.getITerms():
        instance = term.getInst()
        if not term.isInputSignal() or instance in seen:
            continue
        if is_scan_flop(instance) and term.getMTerm().getName() == "SI":
            found.append(instance)
        elif passes_through(instance.getMaster()):
            seen.add(instance)
            for output in instance.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += follow(output.getNet(), seen)
    # A flop's output may also reach a functional output; only scan outputs end a chain.
    found += [term.getName() for term in net.getBTerms()
              if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out")]
    return found


def clock_source(instance):
    """The block input that clocks a flop, through buffers, inverters and clock gates."""
    seen = set()
    term = instance.findITerm("CLK")
    while term is not None and term.getNet() is not None:
        net = term.getNet()
        inputs = [port.getName() for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if inputs:
            return inputs[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers or drivers[0].getInst() in seen:
            return None
        driver = drivers[0].getInst()
        seen.add(driver)
        term = driver.findITerm("CLK") or next((other for other in driver.getITerms()
                                                 if other.isInputSignal() and other.getNet() is not None), None)
    return None


scan_flops = [instance for instance in block.getInsts() if is_scan_flop(instance)]
chained = set()
chain_faults = []
lengths = []
stitched = False
for chain in range(CORE_CHAINS + 1):
    port = block.findBTerm(f"scan_in[{chain}]")
    expected_clock = "ring_clk" if chain == RING_CHAIN else "clk"
    if port is None or port.getNet() is None:
        chain_faults.append(f"scan_in[{chain}] is missing")
        continue
    reached = follow(port.getNet(), set())
    length = 0
    if not reached:
        chain_faults.append(f"chain {chain} reaches neither a flop nor scan_out[{chain}] after {length} flops")
    while reached:
        flops = [item for item in reached if not isinstance(item, str)]
        if len(reached) != 1:
            chain_faults.append(f"chain {chain} branches after {length} flops: "
                                f"{[item if isinstance(item, str) else item.getName() for item in reached][:4]}")
            break
        if not flops:
            if reached[0] != f"scan_out[{chain}]":
                chain_faults.append(f"chain {chain} ends at {reached[0]}")
            break
        flop = flops[0]
        if flop in chained:
            chain_faults.append(f"chain {chain} runs into {flop.getName()} twice")
            break
        chained.add(flop)
        length += 1
        source_clock = clock_source(flop)
        if source_clock != expected_clock:
            chain_faults.append(f"chain {chain} holds {flop.getName()} on {source_clock}")
        outputs = [term.getNet() for term in flop.getITerms() if term.isOutputSignal() and term.getNet() is not None]
        reached = [item for net in outputs for item in follow(net, set())]
        if not reached:
            chain_faults.append(f"chain {chain} reaches neither a flop nor scan_out[{chain}] after {length} flops")
    if length:
        stitched = True
    lengths.append(length)

if not args.chains:
    print(f"SKIP chains: not expected at this stage (--chains 0), {len(scan_flops)} scan flops, "
          f"{sum(lengths)} reached from scan_in")
elif not stitched:
    report(False, "chains", f"not yet stitched ({len(scan_flops)} scan flops, none reached from scan_in)")
else:
    unchained = len(scan_flops) - len(chained)
    for fault in chain_faults[:20]:
        report(False, "chains", fault)
    report(not chain_faults and unchained == 0, "chains",
           f"{CORE_CHAINS + 1} chains of {min(lengths)} to {max(lengths)} flops, 0 to {CORE_CHAINS - 1} on clk, "
           f"{RING_CHAIN} on ring_clk, {unchained} scan flops outside every chain")

for key in sorted(pending - open_keys):
    print(f"FAIL pending: {key} is listed in {args.pending}, but nothing under it failed")
    failed += 1

print(f"check_floorplan: {passed} passed, {failed} failed, {len(open_keys)} open")
sys.exit(1 if failed else 0)
