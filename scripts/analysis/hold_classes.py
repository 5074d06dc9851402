# -----------------------------------------------------------------------------
# hold_classes.py
# Hold cells and hold slack by endpoint class
# -----------------------------------------------------------------------------

import collections
import os
import math
import sys

import odb

RESULTS = os.environ["ANALYSIS_RESULTS"]
SIGNOFF = os.environ["ANALYSIS_SIGNOFF"]
WORK = os.environ["ANALYSIS_WORK"]

CLASSES = ["scan-in, same leaf", "scan-in, other leaf", "scan-in from port",
           "SRAM input", "input port to flop", "flop to flop D", "other"]
SIGNOFF_CORNERS = {"SS": "slow", "FF": "fast"}


def plain(name):
    return name.replace("\\", "")


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def spread(values):
    if not values:
        return "       -        -        -        -   0"
    return "%8.1f %8.1f %8.1f %8.1f %5d" % (min(values), percentile(values, 0.01),
                                           percentile(values, 0.10), percentile(values, 0.5),
                                           len(values))


def load_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


# =============================================================================
# Paths from hold_paths.tcl and sign-off
# =============================================================================

def read_paths(path):
    paths = collections.defaultdict(dict)
    with open(path) as table:
        next(table)
        for line in table:
            corner, endpoint, start, slack, count, delay, cells = line.rstrip("\n").split("\t")
            chain = []
            for item in cells.split(",") if cells else []:
                cell, cell_delay = item.rsplit(":", 1)
                chain.append((cell, float(cell_delay)))
            paths[corner][endpoint] = (start, float(slack), float(delay), chain)
    return paths


def read_signoff(corner):
    slacks = {}
    with open("%s/timing/func/%s/sta.tsv" % (SIGNOFF, corner)) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                slacks[fields[5]] = (fields[6], 1000.0 * float(fields[4]))
    return slacks


# =============================================================================
# Clock leaves and scan hops
# =============================================================================

def leaf_drivers(block):
    leaves = {}
    for inst in block.getInsts():
        clock = inst.findITerm("CLK")
        if clock is None or not inst.getMaster().isSequential():
            continue
        net = clock.getNet()
        driver = None
        if net is not None:
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm.getInst().getName()
        leaves[plain(inst.getName())] = driver
    return leaves


def hold_cells_before(block, inst_name):
    # Walks back from an SI pin through single-input buffers to the driving flop.
    inst = block.findInst(inst_name)
    net = inst.findITerm("SI").getNet()
    cells = []
    for depth in range(64):
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            return cells, None
        source = driver.getInst()
        if source.getMaster().isSequential():
            return cells, source.getName()
        if source.getName().startswith("hold"):
            cells.append(source.getName())
        a_pin = source.findITerm("A")
        if a_pin is None or a_pin.getNet() is None:
            return cells, None
        net = a_pin.getNet()
    return cells, None


def scan_hops():
    hops = []
    previous = {}
    with open(RESULTS + "/scan_chains.txt") as record:
        for line in record:
            fields = line.split()
            if not fields or fields[0] != "flop":
                continue
            chain, order, name = int(fields[1]), int(fields[2]), fields[3]
            if chain in previous:
                hops.append((chain, previous[chain], name))
            previous[chain] = name
    return hops


# =============================================================================
# Endpoint classes
# =============================================================================

def endpoint_class(endpoint, start, leaves):
    if endpoint.endswith("/SI"):
        if "/" not in start:
            return "scan-in from port"
        source = start.rsplit("/", 1)[0]
        target = endpoint.rsplit("/", 1)[0]
        if leaves.get(source) is not None and leaves.get(source) == leaves.get(target):
            return "scan-in, same leaf"
        return "scan-in, other leaf"
    if ".u_macro/" in endpoint:
        return "SRAM input"
    if endpoint.endswith("/D") and "/" not in start:
        return "input port to flop"
    if endpoint.endswith("/D"):
        return "flop to flop D"
    return "other"


def forward_endpoints(block, name, limit=400):
    # Fanout of a hold cell that no worst path runs through, up to the
    # first sequential, macro or port loads
    found = set()
    seen = set()
    nets = [block.findInst(name).findITerm("Y").getNet()]
    while nets and len(seen) < limit:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            found.add(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = plain(inst.getName()) + "/" + iterm.getMTerm().getName()
            if master.isSequential() or master.isBlock():
                found.add(pin)
                continue
            for output in inst.getITerms():
                if output.isOutputSignal():
                    nets.append(output.getNet())
    return found


def classify_cells(block, paths, leaves, names):
    votes = collections.defaultdict(collections.Counter)
    classes = {}
    for corner in paths:
        for endpoint, (start, slack, delay, chain) in paths[corner].items():
            kind = endpoint_class(endpoint, start, leaves)
            classes[endpoint] = kind
            for cell, cell_delay in chain:
                votes[cell][kind] += 1
    fallback = 0
    result = {}
    for name in names:
        if votes[name]:
            result[name] = votes[name].most_common(1)[0][0]
            continue
        fallback += 1
        reached = collections.Counter(classes.get(pin, "other") for pin in sorted(forward_endpoints(block, name)))
        result[name] = reached.most_common(1)[0][0] if reached else "other"
    return result, classes, fallback


# =============================================================================
# Cells for a margin
# =============================================================================

def cells_for_margin(paths, margin):
    # Per endpoint and corner, the delay short of the margin without its
    # hold cells, met by its own cells nearest the endpoint
    kept = set()
    for corner in paths:
        for endpoint, (start, slack, delay, chain) in paths[corner].items():
            if not chain:
                continue
            short = margin - (slack - delay)
            if short <= 0:
                continue
            each = delay / len(chain)
            count = min(len(chain), int(math.ceil(short / each)))
            for cell, cell_delay in chain[len(chain) - count:]:
                kept.add(cell)
    return kept


def main():
    output = open(WORK + "/hold_classes.txt", "w")

    def say(text=""):
        print(text)
        output.write(text + "\n")

    stages = {}
    blocks = {}
    for stage in ["4_cts", "5_1_grt", "5_5_eco"]:
        block = load_block("%s/%s.odb" % (RESULTS, stage))
        stages[stage] = {inst.getName(): inst.getMaster().getName()
                         for inst in block.getInsts() if inst.getName().startswith("hold")}
    final = load_block(SIGNOFF + "/layout/final.odb")
    final_cells = {inst.getName(): inst.getMaster().getName()
                   for inst in final.getInsts() if inst.getName().startswith("hold")}
    inserted = {
        "tree": set(stages["4_cts"]),
        "global route": set(stages["5_1_grt"]) - set(stages["4_cts"]),
        "ECO": set(stages["5_5_eco"]) - set(stages["5_1_grt"]),
    }
    say("Hold cells: %d after the tree, %d after global route, %d after the ECO, %d in sign-off"
        % (len(stages["4_cts"]), len(stages["5_1_grt"]), len(stages["5_5_eco"]), len(final_cells)))
    say("Masters in sign-off: %s" % dict(collections.Counter(final_cells.values())))

    tree_block = load_block(RESULTS + "/4_cts.odb")
    tree_leaves = leaf_drivers(tree_block)
    final_leaves = leaf_drivers(final)
    tree_paths = read_paths(WORK + "/paths_4_cts.tsv")
    final_paths = read_paths(WORK + "/paths_final.tsv")

    # Classes from the sign-off database, where every cell exists
    cell_class, final_classes, fallback = classify_cells(final, final_paths, final_leaves, sorted(final_cells))
    say("Cells on no endpoint's worst hold path, classed by their fanout: %d" % fallback)

    say()
    say("Hold cells by class and stage of insertion")
    say("%-22s %8s %8s %8s %8s" % ("class", "tree", "grt", "ECO", "total"))
    totals = collections.Counter()
    for kind in CLASSES:
        row = [sum(1 for name in inserted[stage] if cell_class.get(name) == kind)
               for stage in ["tree", "global route", "ECO"]]
        for stage, count in zip(["tree", "global route", "ECO"], row):
            totals[stage] += count
        say("%-22s %8d %8d %8d %8d" % (kind, row[0], row[1], row[2], sum(row)))
    say("%-22s %8d %8d %8d %8d" % ("all", totals["tree"], totals["global route"], totals["ECO"],
                                    sum(totals.values())))

    # =========================================================================
    # Slack by class
    # =========================================================================

    signoff = {corner: read_signoff(corner) for corner in ["SS", "TT", "FF"]}
    tree_classes = {}
    for corner in tree_paths:
        for endpoint, (start, slack, delay, chain) in tree_paths[corner].items():
            tree_classes[endpoint] = endpoint_class(endpoint, start, tree_leaves)

    def buffered(paths, endpoint):
        return any(paths[corner][endpoint][3] for corner in paths if endpoint in paths[corner])

    say()
    say("Hold slack (ps) by endpoint class: min, 1st pct, 10th pct, median, count")
    for title, paths, classes, corners in [
            ("tree stage, placement estimate (flow view)", tree_paths, tree_classes, ["slow", "fast"]),
            ("sign-off extraction, own timing", final_paths, final_classes, ["slow", "fast"])]:
        for only_buffered in [False, True]:
            say()
            say("%s, %s" % (title, "endpoints with hold cells on their path" if only_buffered else "all endpoints"))
            say("%-22s %-6s %8s %8s %8s %8s %5s" % ("class", "corner", "min", "p1", "p10", "median", "n"))
            for kind in CLASSES:
                for corner in corners:
                    values = [paths[corner][e][1] for e in paths[corner]
                              if classes[e] == kind and (not only_buffered or buffered(paths, e))]
                    say("%-22s %-6s %s" % (kind, corner, spread(values)))

    say()
    say("Sign-off timing (func mode, its own tables), all endpoints")
    say("%-22s %-6s %8s %8s %8s %8s %5s" % ("class", "corner", "min", "p1", "p10", "median", "n"))
    for kind in CLASSES:
        for corner in ["SS", "TT", "FF"]:
            values = [slack for e, (start, slack) in signoff[corner].items()
                      if final_classes.get(e, "other") == kind]
            say("%-22s %-6s %s" % (kind, corner, spread(values)))

    # =========================================================================
    # Margin
    # =========================================================================

    say()
    say("Mean delay of one hold cell on the worst paths (ps)")
    for title, paths in [("tree stage", tree_paths), ("sign-off", final_paths)]:
        for corner in ["slow", "fast"]:
            delays = {}
            for endpoint, (start, slack, delay, chain) in paths[corner].items():
                for cell, cell_delay in chain:
                    delays[cell] = cell_delay
            if delays:
                say("%-12s %-6s %6.1f over %d cells" % (title, corner, sum(delays.values()) / len(delays),
                                                       len(delays)))

    say()
    say("Hold cells needed per margin, each endpoint's slack less its hold cells' delay")
    for title, paths, names in [("tree stage view, tree cells", tree_paths, inserted["tree"]),
                                ("sign-off view, all cells", final_paths, set(final_cells))]:
        say()
        say(title)
        say("%-22s %8s %8s %8s %8s" % ("class", "present", "10 ps", "2 ps", "0 ps"))
        needed = {margin: cells_for_margin(paths, margin) for margin in [10.0, 2.0, 0.0]}
        for kind in CLASSES + ["all"]:
            members = {name for name in names if kind == "all" or cell_class.get(name) == kind}
            say("%-22s %8d %8d %8d %8d" % (kind, len(members), len(members & needed[10.0]),
                                            len(members & needed[2.0]), len(members & needed[0.0])))

    say()
    say("Change of hold slack from the tree stage to sign-off (ps), endpoints in both")
    say("%-22s %-6s %8s %8s %8s %8s %5s" % ("class", "corner", "min", "p1", "p10", "median", "n"))
    changes = {}
    for signoff_corner, flow_corner in SIGNOFF_CORNERS.items():
        for kind in CLASSES + ["all"]:
            values = []
            for endpoint, (start, slack) in signoff[signoff_corner].items():
                if endpoint not in tree_paths[flow_corner]:
                    continue
                if kind != "all" and tree_classes[endpoint] != kind:
                    continue
                values.append(slack - tree_paths[flow_corner][endpoint][1])
            changes[(signoff_corner, kind)] = values
            say("%-22s %-6s %s" % (kind, signoff_corner, spread(values)))
    for limit in [20.0, 12.0]:
        say()
        say("The same for endpoints under %.0f ps at the tree stage in that corner" % limit)
        say("%-22s %-6s %8s %8s %8s %8s %5s" % ("class", "corner", "min", "p1", "p10", "median", "n"))
        for signoff_corner, flow_corner in SIGNOFF_CORNERS.items():
            for kind in CLASSES + ["all"]:
                values = []
                for endpoint, (start, slack) in signoff[signoff_corner].items():
                    tree = tree_paths[flow_corner].get(endpoint)
                    if tree is None or tree[1] >= limit:
                        continue
                    if kind != "all" and tree_classes[endpoint] != kind:
                        continue
                    values.append(slack - tree[1])
                say("%-22s %-6s %s" % (kind, signoff_corner, spread(values)))
    # Endpoints repaired at the tree stage and left alone after it: the
    # change they show is what the tree stage's margin had to cover.
    later = inserted["global route"] | inserted["ECO"]
    say()
    say("Endpoints with tree-stage hold cells on their path and none added later")
    say("%-22s %-6s %8s %8s %8s %8s %5s %9s %9s" % ("class", "corner", "min", "p1", "p10", "median", "n",
                                                     "least", "under 10"))
    for signoff_corner, flow_corner in SIGNOFF_CORNERS.items():
        for kind in CLASSES + ["all"]:
            values = []
            finals = []
            for endpoint, (start, slack) in signoff[signoff_corner].items():
                tree = tree_paths[flow_corner].get(endpoint)
                if tree is None or not tree[3]:
                    continue
                if any(cell in later for cell, delay in final_paths[flow_corner][endpoint][3]):
                    continue
                if kind != "all" and tree_classes[endpoint] != kind:
                    continue
                values.append(slack - tree[1])
                finals.append(slack)
            least = "%9.1f" % min(finals) if finals else "        -"
            say("%-22s %-6s %s %s %9d" % (kind, signoff_corner, spread(values), least,
                                          sum(1 for value in finals if value < 10.0)))
    say()
    for corner in SIGNOFF_CORNERS:
        values = changes[(corner, "all")]
        say("%s: %d of %d endpoints lose more than 2 ps, %d more than 8 ps, %d more than 10 ps"
            % (corner, sum(1 for v in values if v < -2), len(values),
               sum(1 for v in values if v < -8), sum(1 for v in values if v < -10)))
    only_tree = set(tree_paths["fast"]) - set(signoff["FF"])
    only_signoff = set(signoff["FF"]) - set(tree_paths["fast"])
    say("Endpoints only at the tree stage: %d, only at sign-off: %d" % (len(only_tree), len(only_signoff)))

    # =========================================================================
    # Scan hops
    # =========================================================================

    say()
    say("Scan chain hops by clock leaf driver of their two flops")
    say("%-10s %8s %8s %10s %10s %12s" % ("database", "hops", "other", "cells all", "cells other",
                                           "other, cells"))
    for title, block, leaves in [("tree", tree_block, tree_leaves), ("sign-off", final, final_leaves)]:
        hops = scan_hops()
        across = 0
        cells_all = 0
        cells_across = 0
        hops_with_cells = 0
        for chain, source, target in hops:
            cells, driver = hold_cells_before(block, target)
            cells_all += len(cells)
            if leaves.get(plain(source)) != leaves.get(plain(target)):
                across += 1
                cells_across += len(cells)
                hops_with_cells += bool(cells)
        say("%-10s %8d %8d %10d %10d %12d" % (title, len(hops), across, cells_all, cells_across,
                                               hops_with_cells))

    with open(WORK + "/endpoints.tsv", "w") as table:
        table.write("endpoint\tclass\ttree_slow\ttree_fast\tsignoff_SS\tsignoff_TT\tsignoff_FF\ttree_cells\tfinal_cells\n")
        for endpoint in sorted(signoff["FF"]):
            row = [endpoint, final_classes.get(endpoint, "other")]
            for corner in ["slow", "fast"]:
                row.append("%.2f" % tree_paths[corner][endpoint][1] if endpoint in tree_paths[corner] else "")
            for corner in ["SS", "TT", "FF"]:
                row.append("%.2f" % signoff[corner][endpoint][1] if endpoint in signoff[corner] else "")
            row.append(str(len(tree_paths["fast"][endpoint][3])) if endpoint in tree_paths["fast"] else "")
            row.append(str(len(final_paths["fast"][endpoint][3])) if endpoint in final_paths["fast"] else "")
            table.write("\t".join(row) + "\n")
    output.close()


main()
