#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_compare.py
# Liberty models against the database's port timing
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# Port groups: label, pattern, figure
GROUPS = [
    ("rd_data", r"rd_data\[\d+\]", "setup"),
    ("rd_data", r"rd_data\[\d+\]", "hold"),
    ("rd_valid", r"rd_valid", "setup"),
    ("rd_valid", r"rd_valid", "hold"),
    ("rd_tag", r"rd_tag\[\d+\]", "setup"),
    ("rd_tag", r"rd_tag\[\d+\]", "hold"),
    ("rd_addr", r"rd_addr\[\d+\]", "setup"),
    ("rd_addr", r"rd_addr\[\d+\]", "hold"),
    ("rd_rank", r"rd_rank\[\d+\]", "setup"),
    ("rd_rank", r"rd_rank\[\d+\]", "hold"),
    ("cr_ready", r"cr_ready", "setup"),
    ("cr_ready", r"cr_ready", "hold"),
    ("ring_in_*", r"ring_in_(valid|data\[\d+\])", "setup"),
    ("ring_in_*", r"ring_in_(valid|data\[\d+\])", "hold"),
    ("scan_in", r"scan_in\[\d+\]", "setup"),
    ("scan_in", r"scan_in\[\d+\]", "hold"),
    ("cr_data", r"cr_data\[\d+\]", "output"),
    ("cr_valid", r"cr_valid", "output"),
    ("cr_tag", r"cr_tag\[\d+\]", "output"),
    ("cr_status", r"cr_status\[\d+\]", "output"),
    ("cr_device", r"cr_device\[\d+\]", "output"),
    ("queue_almost_full", r"queue_almost_full", "output"),
    ("ring_out_*", r"ring_out_(valid|data\[\d+\])", "output"),
    ("scan_out", r"scan_out\[\d+\]", "output"),
]

# Largest difference allowed between a model arc and the database, in ps, on
# any pin and edge of a group, with the database timed at derates of 1 and
# without its clock uncertainty. The input checks and the insertion agreed
# to 0.05 ps on r16, so they are held to 1 ps.
BOUNDS = {"setup": 1.0, "hold": 1.0, "output": 5.0, "insertion": 1.0}
ARC_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}


class Unreadable(Exception):
    pass


# =============================================================================
# Liberty model
# =============================================================================

def interpolate(index, values, load):
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise Unreadable("a table with more than one index")
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise Unreadable("an empty table")


def read_model(path, load):
    """{(pin, timing_type): {rise|fall: ps}}"""
    arcs = defaultdict(dict)
    pin = timing = table = index = None
    driven = load
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', stripped)
            if opened:
                group, name = opened.groups()
                if group == "pin":
                    pin, driven = name, load
                elif group == "timing":
                    timing = {}
                else:
                    table, index = group, None
                continue
            if stripped == "}":
                if table is not None:
                    table = None
                elif timing is not None:
                    if "timing_type" in timing:
                        arcs[(pin, timing["timing_type"])].update(timing.get("values", {}))
                    timing = None
                continue
            if timing is None:
                # The delay tables are indexed by the driver's whole load, and
                # the port net's own capacitance stands as the pin's. The
                # parent's STA adds that to the load it sees (OpenSTA does),
                # so the tables are read at the SDC's load plus it.
                found = re.match(r'^capacitance\s*:\s*([0-9.eE+-]+)\s*;$', stripped)
                if found and pin is not None:
                    driven = load + float(found.group(1))
                continue
            attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$', stripped)
            if attribute:
                timing[attribute.group(1)] = attribute.group(2)
                continue
            numbers = re.match(r'^(index_1|index_2|values)\("([^"]*)"\);$', stripped)
            if numbers and table is not None:
                figures = [float(value) for value in numbers.group(2).split(",")]
                if numbers.group(1) == "index_1":
                    index = figures
                elif numbers.group(1) == "index_2":
                    raise Unreadable(f"{path}: a two-dimensional table at {pin}")
                elif table in ("cell_rise", "rise_constraint"):
                    timing.setdefault("values", {})["rise"] = interpolate(index or [], figures, driven)
                elif table in ("cell_fall", "fall_constraint"):
                    timing.setdefault("values", {})["fall"] = interpolate(index or [], figures, driven)
    return arcs


# =============================================================================
# Database figures
# =============================================================================

def read_database(path):
    """{(kind, port, rf): (ps, uncertainty)}, {(clock, rf): (early, late)}, {clock: mean}"""
    ports, insertion, means = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("setup", "hold", "output", "output_early") and len(fields) >= 4:
                if fields[3] == "none":
                    ports[(fields[0], fields[1], fields[2])] = None
                else:
                    uncertainty = float(fields[4]) if len(fields) > 4 else 0.0
                    ports[(fields[0], fields[1], fields[2])] = (float(fields[3]), uncertainty)
            elif fields[0] == "insertion" and len(fields) == 5:
                insertion[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "mean" and len(fields) == 4:
                means[fields[1]] = float(fields[3])
            else:
                raise Unreadable(f"{path} line {number}: {line.strip()}")
    return ports, insertion, means


# =============================================================================
# Table
# =============================================================================

def compare(corner, model, ports, insertion, means):
    rows = []
    problems = []
    for label, pattern, kind in GROUPS:
        pins = sorted({pin for pin, arc in model if re.fullmatch(pattern, pin) and arc == ARC_TYPES[kind]})
        if not pins:
            problems.append(f"{corner}: no {ARC_TYPES[kind]} arc at {label}")
            continue
        model_worst = database_worst = None
        largest = (0.0, None, None)
        early = None
        uncertainties = set()
        for pin in pins:
            for rf, value in model[(pin, ARC_TYPES[kind])].items():
                figure = ports.get((kind, pin, rf))
                if figure is None:
                    problems.append(f"{corner}: the database has no {kind} path at {pin} ({rf})")
                    continue
                # The models carry no clock uncertainty, which widens the
                # database's setup and hold figures alike.
                database = figure[0] - figure[1]
                if kind != "output":
                    uncertainties.add(figure[1])
                model_worst = value if model_worst is None else max(model_worst, value)
                database_worst = database if database_worst is None else max(database_worst, database)
                if abs(value - database) > abs(largest[0]):
                    largest = (value - database, pin, rf)
                if kind == "output":
                    low = ports.get(("output_early", pin, rf))
                    if low is not None:
                        early = low[0] if early is None else min(early, low[0])
        if model_worst is None:
            continue
        if kind == "output":
            note = f"database early {early:.1f}" if early is not None else ""
        else:
            note = "database less " + "/".join(f"{value:g}" for value in sorted(uncertainties)) + " ps uncertainty"
        bound = BOUNDS[kind]
        rows.append((corner, f"{kind} {label}", len(pins), model_worst, database_worst,
                     model_worst - database_worst, largest[0], f"{bound:g}", largest[1] or "-", note))
        if abs(largest[0]) > bound:
            problems.append(f"{corner}: {kind} {label} differs by {largest[0]:+.1f} ps at "
                            f"{largest[1]} ({largest[2]}), bound {bound:g} ps")

    for clock in ("clk", "ring_clk"):
        for side, arc in (("early", "min_clock_tree_path"), ("late", "max_clock_tree_path")):
            values = model.get((clock, arc), {})
            for rf in ("rise", "fall"):
                if rf not in values or (clock, rf) not in insertion:
                    problems.append(f"{corner}: no {side} {rf} insertion at {clock}")
                    continue
                database = insertion[(clock, rf)][0 if side == "early" else 1]
                note = f"database mean {means[clock]:.1f}" if rf == "rise" and clock in means else ""
                difference = values[rf] - database
                bound = BOUNDS["insertion"]
                rows.append((corner, f"insertion {clock} {side} {rf}", 1, values[rf], database,
                             difference, difference, f"{bound:g}", clock, note))
                if abs(difference) > bound:
                    problems.append(f"{corner}: {side} {rf} insertion at {clock} differs by "
                                    f"{difference:+.1f} ps, bound {bound:g} ps")
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "LIBERTY", "FIGURES"))
    parser.add_argument("--sdc", required=True, help="the models' SDC, for the output load")
    args = parser.parse_args()

    with open(args.sdc) as handle:
        loads = re.findall(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]", handle.read(), re.M)
    if len(loads) != 1:
        print(f"FAIL {args.sdc} sets no single load on all outputs")
        return 1
    load = float(loads[0])

    rows, problems = [], []
    for name, liberty, figures in args.corner:
        try:
            model = read_model(liberty, load)
            ports, insertion, means = read_database(figures)
        except (OSError, ValueError, Unreadable) as error:
            problems.append(f"{name}: {error}")
            continue
        corner_rows, corner_problems = compare(name, model, ports, insertion, means)
        rows += corner_rows
        problems += corner_problems

    header = ("Corner", "Figure", "Pins", "Model", "Database", "Difference", "Largest bit", "Bound", "At",
              "Note")
    print(f"Worst over the pins and both edges, in ps, derates at 1; clock to output at {load:g} fF.")
    print(f"{header[0]:<7} {header[1]:<34} {header[2]:>5} {header[3]:>9} {header[4]:>9} "
          f"{header[5]:>11} {header[6]:>12} {header[7]:>6}  {header[8]:<20} {header[9]}")
    for corner, figure, pins, model_value, database, difference, largest, bound, at, note in rows:
        print(f"{corner:<7} {figure:<34} {pins:>5} {model_value:>9.1f} {database:>9.1f} "
              f"{difference:>11.1f} {largest:>12.1f} {bound:>6}  {at:<20} {note}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"handoff compare: {len(rows)} figures, {len(problems)} failed")
    return 1 if problems or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
