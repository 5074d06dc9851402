# -----------------------------------------------------------------------------
# slew_nets.py
# Wire, distance and Elmore figures of the slew nets
# -----------------------------------------------------------------------------

import collections
import os
import heapq
import re
import sys

import odb

LAYOUT = os.environ["ANALYSIS_LAYOUT"]
SPEF = os.environ["ANALYSIS_SPEF"]
WORK = os.environ["ANALYSIS_WORK"]
NETS = sys.argv[1:] or ["net14287", "net14459", "net12668"]


def layer_lengths(def_path, names):
    # Sums each routed segment of the DEF's NETS section per layer (um).
    lengths = {name: collections.Counter() for name in names}
    current = None
    in_nets = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in lengths else None
                continue
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(\S+)\s+(\S+)[^)]*\)\s*(?:\(\s*(\S+)\s+(\S+)[^)]*\))?",
                              stripped)
            if not match or match.group(4) is None:
                continue
            layer, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            lengths[current][layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / 1000.0
    return lengths


def spef_network(path, names):
    wanted = {}
    index_names = {}
    networks = {}
    with open(path) as text:
        section = None
        for line in text:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line and not line.startswith("*PORTS") \
                        and not line.startswith("*D_NET"):
                    key, value = line.split(None, 1)
                    index_names[key] = value.strip().replace("\\", "")
                    if value.strip() in names:
                        wanted[key] = value.strip()
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                if fields[1] in wanted:
                    net = wanted[fields[1]]
                    networks[net] = {"total": float(fields[2]) * 1000.0, "cap": collections.Counter(),
                                     "res": [], "pins": {}}
                    section = net
                else:
                    section = None
                continue
            if section in networks:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ("*CONN", "*CAP", "*RES"):
                    part = fields[0]
                    continue
                if fields[0] == "*END":
                    section = None
                    continue
                if fields[0] == "*I":
                    node = fields[1]
                    instance, pin = node[:node.rindex(":")], node[node.rindex(":") + 1:]
                    networks[section]["pins"][node] = (index_names.get(instance, instance) + "/" + pin, fields[2])
                elif part == "*CAP":
                    # Coupling counts as ground capacitance, as the timer sees it.
                    networks[section]["cap"][fields[1]] += float(fields[-1]) * 1000.0
                elif part == "*RES":
                    networks[section]["res"].append((fields[1], fields[2], float(fields[3])))
    return networks


def elmore(network, pin_caps):
    # Elmore delay (ps) from the driver to each load over the resistor tree
    caps = collections.Counter(network["cap"])
    driver = None
    for node, (name, direction) in network["pins"].items():
        if direction == "O":
            driver = node
        caps[node] += pin_caps.get(name, 0.0)
    neighbours = collections.defaultdict(list)
    for a, b, ohms in network["res"]:
        neighbours[a].append((b, ohms))
        neighbours[b].append((a, ohms))
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = collections.Counter()
    for node in reversed(order):
        downstream[node] += caps[node]
        up = parent[node][0]
        if up is not None:
            downstream[up] += downstream[node]
    delay = {driver: 0.0}
    resistance = {driver: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * downstream[node] * 1e-3
        resistance[node] = resistance[up] + ohms
    result = {}
    for node, (name, direction) in network["pins"].items():
        if direction == "I":
            result[name] = (delay.get(node, float("nan")), resistance.get(node, float("nan")))
    return result, driver


def load_caps(corner):
    caps = {}
    with open("%s/slew_%s.txt" % (WORK, corner)) as table:
        for line in table:
            if line.startswith("now   load"):
                fields = line.split()
                caps[fields[2]] = float(fields[-2])
    return caps


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, LAYOUT + "/final.odb")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lengths = layer_lengths(LAYOUT + "/final.def", NETS)
    networks = spef_network(SPEF, set(NETS))
    corner_caps = {corner: load_caps(corner) for corner in ["SS", "TT", "FF"]}
    out = open(WORK + "/slew_nets.txt", "w")

    for name in NETS:
        net = block.findNet(name)
        driver = None
        loads = []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
            entry = (iterm.getInst().getName().replace("\\", "") + "/" + iterm.getMTerm().getName(),
                     iterm.getInst().getMaster().getName(), centre)
            if iterm.isOutputSignal():
                driver = entry
            else:
                loads.append(entry)
        layers = lengths[name]
        network = networks[name]
        out.write("net %s: driver %s %s at (%.1f, %.1f) um, %d loads, routed %.1f um (odb %.1f um), "
                  "wire and coupling cap %.2f fF\n"
                  % (name, driver[0], driver[1], driver[2][0], driver[2][1], len(loads),
                     sum(layers.values()), net.getWire().getLength() / dbu, network["total"]))
        out.write("  by layer: %s\n" % ", ".join("%s %.1f" % (layer, layers[layer]) for layer in sorted(layers)))
        delays = {corner: elmore(network, corner_caps[corner])[0] for corner in corner_caps}
        out.write("  %-26s %-22s %8s %8s %8s %8s %8s\n" % ("load", "master", "dist um", "R ohm",
                                                            "Elm SS", "Elm TT", "Elm FF"))
        for pin, master, centre in sorted(loads, key=lambda entry: -delays["FF"][entry[0]][0]):
            distance = abs(centre[0] - driver[2][0]) + abs(centre[1] - driver[2][1])
            out.write("  %-26s %-22s %8.1f %8.0f %8.1f %8.1f %8.1f\n"
                      % (pin, master, distance, delays["SS"][pin][1], delays["SS"][pin][0],
                         delays["TT"][pin][0], delays["FF"][pin][0]))
        for corner in corner_caps:
            total = sum(corner_caps[corner].get(pin, 0.0) for pin, master, centre in loads)
            out.write("  %s: load pin cap %.2f fF\n" % (corner, total))
    out.close()
    print(open(WORK + "/slew_nets.txt").read())


main()
