#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rc_compare.py
# Routed against estimated parasitics, per layer and path
# -----------------------------------------------------------------------------

import argparse
import collections
import statistics
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FITTED = LAYERS[1:]
PERIOD = 941.0
UNCERTAINTY = 28.0

# Per-um values of the platform's setRC.tcl, which rc.tcl keeps for M2 to M7
# (ohm, fF)
FLOW_RC = {
    "M2": (46.2311, 0.184542),
    "M3": (36.3251, 0.153955),
    "M4": (20.3083, 0.189434),
    "M5": (19.3005, 0.171593),
    "M6": (11.8619, 0.176146),
    "M7": (12.5311, 0.147030),
}


def read_spef(path, drivers=None):
    """Total capacitance (fF) and summed resistance (ohm) per net; with
    drivers, also the net of each output pin."""
    names = {}
    nets = {}
    scale_c = 1.0
    scale_r = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * scale_c, 0.0]
                section = "conn"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "conn" and drivers is not None and line.startswith("*I"):
                words = line.split()
                if words[2] == "O":
                    inst, _, pin = words[1].rpartition(":")
                    drivers[names.get(inst, inst).replace("\\", "") + "/" + pin] = net
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    nets[net][1] += float(words[3]) * scale_r
    return nets


def read_layers(path):
    """Length per layer (um) of each net, from report_wire_length -verbose."""
    lengths = {}
    with open(path) as table:
        header = table.readline().split()
        columns = {name[:-3]: index for index, name in enumerate(header) if name.endswith("_wl")}
        for line in table:
            words = line.split()
            if len(words) < len(header) - 1:
                continue
            entry = {layer: float(words[columns[layer]]) for layer in LAYERS}
            entry["vias"] = float(words[header.index("#vias")])
            lengths[words[1].replace("\\", "")] = entry
    return lengths


def read_kinds(path):
    kinds = {}
    with open(path) as table:
        for line in table:
            name, kind = line.rstrip("\n").split("\t")
            kinds[name.replace("\\", "")] = kind
    return kinds


def read_paths(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in header[3:]:
                row[key] = float(row[key])
            row["crpr"] = row["required"] - PERIOD - row["capture"] + UNCERTAINTY + row["setup"]
            rows[int(row["rank"])] = row
    return rows


def path_nets(path, drivers):
    """Nets driven along the paths of a .pins file."""
    nets = set()
    with open(path) as table:
        for line in table:
            for pin in line.rstrip("\n").split("\t")[1:]:
                if pin in drivers:
                    nets.add(drivers[pin])
    return nets


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def print_layer_table(title, nets, routed, estimate, layers):
    groups = collections.defaultdict(list)
    for net in nets:
        groups[max(LAYERS, key=lambda layer: layers[net][layer])].append(net)
    print(f"\n{title}")
    print(f"{'layer':6}{'nets':>7}{'length um':>11}{'C est fF':>11}{'C rt fF':>11}{'ratio':>7}{'median':>8}"
          f"{'p10':>6}{'p90':>6}{'R est ohm':>12}{'R rt ohm':>12}{'ratio':>7}{'median':>8}{'p10':>6}{'p90':>6}")
    for layer in LAYERS:
        members = groups.get(layer)
        if not members:
            continue
        length = sum(layers[net][name] for net in members for name in LAYERS)
        line = f"{layer:6}{len(members):7d}{length:11.0f}"
        for index, width in ((0, 11), (1, 12)):
            estimated = sum(estimate[net][index] for net in members)
            measured = sum(routed[net][index] for net in members)
            ratios = [routed[net][index] / estimate[net][index] for net in members]
            line += (f"{estimated:{width}.0f}{measured:{width}.0f}{measured / estimated:7.3f}"
                     f"{statistics.median(ratios):8.3f}{quantile(ratios, 0.1):6.2f}{quantile(ratios, 0.9):6.2f}")
        print(line)


def fit_layers(nets, routed, layers):
    """Least-squares factor on each layer's flow value, over global-route
    lengths, for capacitance, and for resistance with a term per via (ohm)."""
    matrix = numpy.array([[layers[net][layer] * FLOW_RC[layer][1] for layer in FITTED] for net in nets])
    target = numpy.array([routed[net][0] for net in nets])
    capacitance, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    matrix = numpy.array([[layers[net][layer] * FLOW_RC[layer][0] for layer in FITTED] + [layers[net]["vias"]]
                          for net in nets])
    target = numpy.array([routed[net][1] for net in nets])
    resistance, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    return dict(zip(FITTED, capacitance)), dict(zip(FITTED + ["via"], resistance))


def path_summary(routed_paths, estimate_paths, label):
    deltas = []
    for rank, row in sorted(routed_paths.items()):
        other = estimate_paths.get(rank)
        if other is not None:
            deltas.append({key: row[key] - other[key]
                           for key in ("slack", "launch", "data", "capture", "crpr", "setup")})
    mean = {key: statistics.mean(delta[key] for delta in deltas) for key in deltas[0]}
    clock = [delta["capture"] - delta["launch"] + delta["crpr"] for delta in deltas]
    data = [-delta["data"] - delta["setup"] for delta in deltas]
    gaps = [delta["slack"] for delta in deltas]
    worst = min(row["slack"] for row in estimate_paths.values())
    print(f"{label:28}{len(deltas):5d}{mean['launch']:8.1f}{mean['capture']:8.1f}{mean['crpr']:6.1f}"
          f"{statistics.mean(clock):8.1f}{mean['data']:8.1f}{statistics.mean(data):8.1f}"
          f"{statistics.mean(gaps):8.1f}{quantile([abs(gap) for gap in gaps], 0.9):7.1f}"
          f"{min(gaps):8.1f}{max(gaps):8.1f}{worst:9.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="rc_correlation.tcl's output folder")
    parser.add_argument("--routed-spef", required=True)
    parser.add_argument("--estimate", required=True,
                        help="stem of the estimate in the folder (estimate_flow, stage_flow)")
    parser.add_argument("--minimum", type=float, default=5.0, help="shortest net in the tables (um)")
    args = parser.parse_args()
    folder = args.folder

    kinds = read_kinds(f"{folder}/net_kinds.tsv")
    routed_layers = read_layers(f"{folder}/routed_layers.csv")
    grt_layers = read_layers(f"{folder}/grt_layers.csv")
    drivers = {}
    routed = read_spef(args.routed_spef, drivers)
    estimate = read_spef(f"{folder}/{args.estimate}_slow.spef")

    usable = [net for net in routed_layers
              if net in routed and net in estimate and net in grt_layers
              and sum(routed_layers[net][layer] for layer in LAYERS) >= args.minimum
              and estimate[net][0] > 0.0 and estimate[net][1] > 0.0]
    for kind in ("signal", "clock"):
        nets = [net for net in usable if kinds.get(net) == kind]
        print_layer_table(f"{kind} nets of {args.minimum:g} um or more, routed / {args.estimate},"
                          " by the layer with most routed length", nets, routed, estimate, routed_layers)

    critical = path_nets(f"{folder}/{args.estimate}_paths.pins", drivers)
    nets = [net for net in usable if net in critical and kinds.get(net) == "signal"]
    print_layer_table("signal nets on the 200 paths", nets, routed, estimate, routed_layers)

    for label, members in (("every signal net", [net for net in usable if kinds.get(net) == "signal"]),
                           ("signal nets on the 200 paths", nets)):
        capacitance, resistance = fit_layers(members, routed, grt_layers)
        print(f"\nfactors on the flow's per-layer values, {label} ({len(members)} nets)")
        print("  C " + "  ".join(f"{layer} {capacitance[layer]:.3f}" for layer in FITTED))
        print("  R " + "  ".join(f"{layer} {resistance[layer]:.3f}" for layer in FITTED)
              + f"  via {resistance['via']:.1f} ohm")

    members = [net for net in usable if kinds.get(net) == "signal"]
    matrix = numpy.array([[routed_layers[net][layer] for layer in FITTED] for net in members])
    per_um, *_ = numpy.linalg.lstsq(matrix, numpy.array([routed[net][0] for net in members]), rcond=None)
    print("\nrouted capacitance per routed um (fF/um), every signal net, against the flow's")
    print("  " + "  ".join(f"{layer} {value:.4f}/{FLOW_RC[layer][1]:.4f}" for layer, value in zip(FITTED, per_um)))

    print("\nlength per layer (um)")
    for kind in ("signal", "clock"):
        for layer in LAYERS:
            grt = sum(lengths[layer] for net, lengths in grt_layers.items() if kinds.get(net) == kind)
            drt = sum(lengths[layer] for net, lengths in routed_layers.items() if kinds.get(net) == kind)
            if grt or drt:
                print(f"  {kind:7}{layer}  global route {grt:9.0f}  routed {drt:9.0f}  ratio {drt / grt:6.3f}")

    print("\nrouted less estimate on the 200 worst routed endpoints at SS (ps)")
    print(f"{'estimate':28}{'paths':>5}{'launch':>8}{'capture':>8}{'crpr':>6}{'clock':>8}{'data':>8}"
          f"{'data sl':>8}{'slack':>8}{'p90|d|':>7}{'min':>8}{'max':>8}{'est min':>9}")
    routed_paths = read_paths(f"{folder}/routed_paths.tsv")
    stem = args.estimate.split("_")[0]
    for name in ("flow", "rc_fit", "rc_measured"):
        try:
            path_summary(routed_paths, read_paths(f"{folder}/{stem}_{name}_paths.tsv"), f"{stem}_{name}")
        except FileNotFoundError:
            pass


if __name__ == "__main__":
    sys.exit(main())
