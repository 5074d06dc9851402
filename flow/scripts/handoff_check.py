#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_check.py
# Checks of the hand-off views
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

# =============================================================================
# Rules
# =============================================================================

DESIGN = "maracayo_ckc"
EDGE_LAYERS = {"south": {"M5", "M7"}, "west": {"M4", "M6"}}
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SS_VOLTAGE = 0.63
SS_TEMPERATURE = 100.0
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SRAM_CELL = re.compile(r"^fakeram7_")
SRAM_COUNT = 6

# Arcs that every model must hold: port pattern, related clock and the
# timing types of each bit
ARCS = [
    (r"rd_(valid|tag|addr|rank|data)(\[\d+\])?", "clk", {"setup_rising", "hold_rising"}),
    (r"cr_ready", "clk", {"setup_rising", "hold_rising"}),
    (r"scan_in\[([0-9]|1[0-5])\]", "clk", {"setup_rising", "hold_rising"}),
    (r"cr_(valid|tag|status|device|data)(\[\d+\])?", "clk", {"rising_edge"}),
    (r"queue_almost_full", "clk", {"rising_edge"}),
    (r"scan_out\[([0-9]|1[0-5])\]", "clk", {"rising_edge"}),
    (r"ring_in_(valid|data)(\[\d+\])?", "ring_clk", {"setup_rising", "hold_rising"}),
    (r"scan_in\[16\]", "ring_clk", {"setup_rising", "hold_rising"}),
    (r"ring_out_(valid|data)(\[\d+\])?", "ring_clk", {"rising_edge"}),
    (r"scan_out\[16\]", "ring_clk", {"rising_edge"}),
]
CLOCKS = ("clk", "ring_clk")

failures = []


def report(view, ok, message):
    print(f"{'PASS' if ok else 'FAIL'} {view}: {message}")
    if not ok:
        failures.append(view)


def read(path, view):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        report(view, False, f"cannot read {path} ({error.strerror})")
        return None
    if not text.strip():
        report(view, False, f"{path} is empty")
        return None
    return text


# =============================================================================
# Pin order
# =============================================================================

def read_pin_order(path):
    text = read(path, "pin-order")
    if text is None:
        return None
    order = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in EDGE_LAYERS:
            report("pin-order", False, f"{path} line {number} is not 'edge layer pin': {line.strip()}")
            return None
        order.append(tuple(fields))
    return order


# =============================================================================
# LEF abstract
# =============================================================================

def parse_lef(text):
    macro = {"size": None, "pins": {}, "obs": Counter(), "class": None}
    pin = None
    port_layer = None
    in_obs = False
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        word = fields[0]
        if word == "SIZE":
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif word == "CLASS" and pin is None and not in_obs:
            macro["class"] = fields[1]
        elif word == "PIN":
            pin = {"name": fields[1], "direction": None, "use": None, "shapes": []}
        elif word == "END" and pin is not None and len(fields) > 1 and fields[1] == pin["name"]:
            macro["pins"][pin["name"]] = pin
            pin = None
        elif word == "OBS":
            in_obs = True
        elif word == "LAYER":
            port_layer = fields[1]
        elif word == "RECT":
            box = tuple(float(value) for value in fields[1:5])
            if in_obs:
                macro["obs"][port_layer] += 1
            elif pin is not None:
                pin["shapes"].append((port_layer, box))
            else:
                raise ValueError(f"line {number}: RECT outside a pin or OBS")
        elif word == "END" and in_obs and len(fields) == 1:
            in_obs = False
        elif pin is not None and word == "DIRECTION":
            pin["direction"] = fields[1]
        elif pin is not None and word == "USE":
            pin["use"] = fields[1]
    return macro


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = []
    if x0 <= 0.0:
        edges.append("west")
    if y0 <= 0.0:
        edges.append("south")
    if x1 >= width:
        edges.append("east")
    if y1 >= height:
        edges.append("north")
    return edges


def check_lef(path, order):
    text = read(path, "lef")
    if text is None:
        return None
    if not re.search(rf"^MACRO {DESIGN}$", text, re.M):
        report("lef", False, f"no MACRO {DESIGN}")
        return None
    try:
        macro = parse_lef(text)
    except (ValueError, IndexError) as error:
        report("lef", False, f"unparsed line ({error})")
        return None
    if macro["size"] is None:
        report("lef", False, "no SIZE")
        return None
    width, height = macro["size"]
    report("lef", macro["class"] == "BLOCK", f"CLASS {macro['class']}, outline {width} x {height} um")

    # Signal pins against the pin order
    wanted = {name: (edge, layer) for edge, layer, name in order}
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    counts = Counter()
    places = defaultdict(list)
    for name in sorted(signals):
        pin = signals[name]
        if name not in wanted:
            report("lef", False, f"{name} is not in the pin order")
            continue
        if pin["use"] != "SIGNAL" or pin["direction"] not in ("INPUT", "OUTPUT"):
            report("lef", False, f"{name} is USE {pin['use']} DIRECTION {pin['direction']}")
        if len(pin["shapes"]) != 1:
            report("lef", False, f"{name} has {len(pin['shapes'])} shapes, one expected")
            continue
        layer, box = pin["shapes"][0]
        edges = edge_of(box, width, height)
        edge, wanted_layer = wanted[name]
        if len(edges) != 1:
            report("lef", False, f"{name} touches {len(edges)} edges ({' '.join(edges) or 'none'})")
            continue
        if edges[0] != edge:
            report("lef", False, f"{name} is on the {edges[0]} edge, pin order wants {edge}")
            continue
        if layer != wanted_layer or layer not in EDGE_LAYERS[edge]:
            report("lef", False, f"{name} is on {layer}, pin order wants {wanted_layer}")
            continue
        counts[(edge, layer)] += 1
        centre = (box[0] + box[2]) / 2 if edge == "south" else (box[1] + box[3]) / 2
        places[edge].append((centre, name))
    missing = sorted(set(wanted) - set(signals))
    report("lef", not missing, f"{len(signals)} signal pins, "
           + (f"{len(missing)} of the pin order missing, first {missing[0]}" if missing else "none missing"))
    summary = ", ".join(f"{edge} {layer} {counts[(edge, layer)]}"
                        for edge in EDGE_LAYERS for layer in sorted(EDGE_LAYERS[edge]))
    expected = Counter((edge, layer) for edge, layer, _ in order)
    report("lef", counts == expected, f"pins by edge and layer: {summary}")

    # Order along each edge, west to east and south to north
    for edge in EDGE_LAYERS:
        found = [name for _, name in sorted(places[edge])]
        listed = [name for pin_edge, _, name in order if pin_edge == edge and name in found]
        first = next((index for index, (a, b) in enumerate(zip(found, listed)) if a != b), None)
        report("lef", first is None,
               f"{edge} edge order " + ("follows the pin order" if first is None else
                                        f"differs at position {first}: {found[first]} where {listed[first]} is listed"))

    # Supply pins
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            report("lef", False, f"no supply pin {name}")
            continue
        layers = Counter(layer for layer, _ in pin["shapes"])
        ok = pin["use"] == use and set(layers) == {SUPPLY_LAYER}
        report("lef", ok, f"{name} USE {pin['use']}, "
               + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items())))

    # Obstructions
    metals = [f"M{index}" for index in range(1, 10)]
    absent = [layer for layer in metals if not macro["obs"].get(layer)]
    report("lef", not absent, f"OBS on {', '.join(sorted(macro['obs']))}"
           + (f", none on {' '.join(absent)}" if absent else ""))
    return macro


# =============================================================================
# Liberty models
# =============================================================================

def parse_liberty(text):
    library = {"name": None, "cells": [], "voltage": None, "temperature": None,
               "pins": {}, "pg_pins": set()}
    stack = []
    pin = None
    arc = None
    table = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', stripped)
        if opened:
            group, name = opened.groups()
            stack.append(group)
            if group == "library":
                library["name"] = name
            elif group == "cell":
                library["cells"].append(name)
            elif group == "pin" and "cell" in stack:
                pin = library["pins"].setdefault(name, {"direction": None, "clock": False, "arcs": []})
            elif group == "pg_pin":
                library["pg_pins"].add(name)
            elif group == "timing" and pin is not None:
                arc = {"related": None, "type": None, "tables": 0, "cell_rise": None}
                pin["arcs"].append(arc)
            elif group in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint") and arc is not None:
                arc["tables"] += 1
                table = group
            continue
        if stripped.startswith("values(") and arc is not None and table == "cell_rise":
            arc["cell_rise"] = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", stripped)]
            continue
        if stripped == "}":
            if not stack:
                raise ValueError(f"line {number}: unbalanced brace")
            group = stack.pop()
            if group == "pin":
                pin = None
            elif group == "timing":
                arc = None
            else:
                table = None
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?$', stripped)
        if attribute:
            key, value = attribute.groups()
            if key == "nom_voltage":
                library["voltage"] = float(value)
            elif key == "nom_temperature":
                library["temperature"] = float(value)
            elif pin is not None and arc is None and key == "direction":
                pin["direction"] = value
            elif pin is not None and arc is None and key == "clock":
                pin["clock"] = value == "true"
            elif arc is not None and key == "related_pin":
                arc["related"] = value
            elif arc is not None and key == "timing_type":
                arc["type"] = value
    if stack:
        raise ValueError(f"{len(stack)} groups left open")
    return library


def check_liberty(path, order):
    view = f"liberty {path.rsplit('/', 1)[-1]}"
    text = read(path, view)
    if text is None:
        return None
    try:
        library = parse_liberty(text)
    except ValueError as error:
        report(view, False, f"unparsed ({error})")
        return None
    report(view, library["cells"] == [DESIGN],
           f"library {library['name']}, cells {' '.join(library['cells']) or 'none'}, "
           f"{library['voltage']} V, {library['temperature']} C")
    report(view, library["pg_pins"] == set(SUPPLIES) and not set(SUPPLIES) & set(library["pins"]),
           f"pg_pins {' '.join(sorted(library['pg_pins'])) or 'none'}")

    names = {name for _, _, name in order}
    pins = library["pins"]
    extra = sorted(set(pins) - names)
    missing = sorted(names - set(pins))
    report(view, not extra and not missing,
           f"{len(pins)} pins" + (f", not in the pin order: {extra[0]}" if extra else "")
           + (f", missing {missing[0]}" if missing else ""))

    for clock in CLOCKS:
        pin = pins.get(clock, {"clock": False, "arcs": []})
        types = {arc["type"] for arc in pin["arcs"]}
        report(view, pin["clock"] and {"min_clock_tree_path", "max_clock_tree_path"} <= types,
               f"{clock} is a clock with its insertion delay" if pin["clock"] else f"{clock} is no clock")

    arcs = Counter()
    for pattern, clock, types in ARCS:
        matched = [name for name in pins if re.fullmatch(pattern, name)]
        if not matched:
            report(view, False, f"no pin matches {pattern}")
        bad = None
        for name in sorted(matched):
            found = {arc["type"] for arc in pins[name]["arcs"] if arc["related"] == clock and arc["tables"]}
            if not types <= found:
                bad = f"{name} lacks {' '.join(sorted(types - found))} to {clock}"
                break
            for arc in pins[name]["arcs"]:
                arcs[arc["type"]] += 1
        if bad:
            report(view, False, bad)
    report(view, all(arcs.values()),
           "arcs: " + ", ".join(f"{kind} {count}" for kind, count in sorted(arcs.items())))
    return library


def output_delays(library):
    delays = {}
    for name, pin in library["pins"].items():
        for arc in pin["arcs"]:
            if arc["type"] == "rising_edge" and arc["cell_rise"]:
                delays[name] = arc["cell_rise"]
    return delays


def check_corners(ss, ff):
    if ss is None or ff is None:
        return
    report("liberty", ss["voltage"] == SS_VOLTAGE and ss["temperature"] == SS_TEMPERATURE,
           f"SS model at {ss['voltage']} V and {ss['temperature']} C")
    # A fast model that carries the slow clock-to-output hides hold misses
    # at the top, so every output must be faster at FF.
    slow = output_delays(ss)
    fast = output_delays(ff)
    common = sorted(set(slow) & set(fast))
    slower = [name for name in common if len(slow[name]) != len(fast[name])
              or any(low <= high for low, high in zip(slow[name], fast[name]))]
    report("liberty", common and not slower,
           f"FF clock-to-output below SS's on {len(common) - len(slower)} of {len(common)} outputs"
           + (f", not on {slower[0]}" if slower else ""))


# =============================================================================
# GDS
# =============================================================================

def check_gds(path, macro):
    try:
        import klayout.db as kdb
    except ImportError:
        report("gds", False, "the klayout Python module is not installed")
        return
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report("gds", False, f"cannot read {path} ({error})")
        return
    tops = [cell.name for cell in layout.top_cells()]
    report("gds", tops == [DESIGN], f"top cells {' '.join(tops) or 'none'}")
    if tops != [DESIGN]:
        return
    top = layout.top_cell()
    box = top.dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    if macro is not None:
        report("gds", size == macro["size"] and box.left == 0 and box.bottom == 0,
               f"extent {size[0]} x {size[1]} um at ({box.left}, {box.bottom}), LEF outline "
               f"{macro['size'][0]} x {macro['size'][1]} um")
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    instances = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    srams = sum(count for name, count in instances.items() if SRAM_CELL.match(name))
    report("gds", shapes > 0 and sum(instances.values()) > 0,
           f"{shapes} shapes and {sum(instances.values())} cell instances in {DESIGN}")
    # The kit ships no layout of the fakeram macros, so their cells are empty.
    empty = sorted(name for name in instances if SRAM_CELL.match(name)
                   and layout.cell(layout.cell_by_name(name)).is_empty())
    report("gds", srams == SRAM_COUNT,
           f"{srams} SRAM instances" + (f", empty cells {' '.join(empty)}" if empty else ""))


# =============================================================================
# Netlists, SPEF and SDC
# =============================================================================

def netlist_cells(path, view):
    text = read(path, view)
    if text is None:
        return None, None
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if modules != [DESIGN]:
        report(view, False, f"modules {' '.join(modules) or 'none'}, expected {DESIGN} alone")
        return None, None
    cells = Counter(cell for cell in re.findall(r"^\s+([A-Za-z_]\w*)\s+(?:\\\S+\s|[A-Za-z_]\S*)\s*\(", text, re.M)
                    if cell not in ("module", "input", "output", "inout", "wire", "assign"))
    ports = sum(int(high) - int(low) + 1 if high else 1
                for high, low in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\S+;", text, re.M))
    return cells, ports


def check_netlists(path, physical_path, order):
    cells, ports = netlist_cells(path, "netlist")
    full, full_ports = netlist_cells(physical_path, "physical netlist")
    if cells is None or full is None:
        return
    physical = sum(count for name, count in cells.items() if PHYSICAL_CELL.match(name))
    report("netlist", physical == 0 and ports == len(order),
           f"{sum(cells.values())} cells, {physical} physical, {ports} port bits")
    added = sum(count for name, count in full.items() if PHYSICAL_CELL.match(name))
    report("physical netlist",
           added > 0 and sum(full.values()) - added == sum(cells.values()) and full_ports == len(order) + len(SUPPLIES),
           f"{sum(full.values())} cells, {added} fill, tap and decap, {full_ports} port bits")


def check_spef(path):
    view = f"spef {path.rsplit('/', 1)[-1]}"
    text = read(path, view)
    if text is None:
        return
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', text, re.M)
    nets = len(re.findall(r"^\*D_NET ", text, re.M))
    ends = len(re.findall(r"^\*END\s*$", text, re.M))
    report(view, design is not None and design.group(1) == DESIGN and nets > 0 and nets == ends,
           f"design {design.group(1) if design else 'none'}, {nets} nets, {ends} closed")


def check_sdc(path):
    view = f"sdc {path.rsplit('/', 1)[-1]}"
    text = read(path, view)
    if text is None:
        return
    clocks = dict(re.findall(r"^create_clock -name (\S+) -period ([0-9.]+)", text, re.M))
    sourced = re.findall(r"^\s*source\s", text, re.M)
    delays = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
    report(view, set(clocks) == set(CLOCKS) and not sourced and delays > 0,
           "clocks " + ", ".join(f"{name} {float(period):.0f} ps" for name, period in sorted(clocks.items()))
           + f", {delays} port delays" + (", sources another file" if sourced else ""))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--netlist")
    parser.add_argument("--physical-netlist")
    parser.add_argument("--liberty", nargs=2, metavar=("SS", "FF"))
    parser.add_argument("--spef", nargs="+", default=[])
    parser.add_argument("--sdc", nargs="+", default=[])
    args = parser.parse_args()

    order = read_pin_order(args.pin_order)
    if order is None:
        return 1
    macro = check_lef(args.lef, order) if args.lef else None
    if args.gds:
        check_gds(args.gds, macro)
    if args.netlist or args.physical_netlist:
        if not (args.netlist and args.physical_netlist):
            report("netlist", False, "both netlists are needed")
        else:
            check_netlists(args.netlist, args.physical_netlist, order)
    if args.liberty:
        ss = check_liberty(args.liberty[0], order)
        ff = check_liberty(args.liberty[1], order)
        check_corners(ss, ff)
    for path in args.spef:
        check_spef(path)
    for path in args.sdc:
        check_sdc(path)

    print(f"handoff check: {'FAIL, ' + ', '.join(sorted(set(failures))) if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
