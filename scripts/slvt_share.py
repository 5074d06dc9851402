#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slvt_share.py
# SLVT share of the placed standard cells
# -----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

parser = argparse.ArgumentParser(
    usage="openroad -python -exit slvt_share.py --db DESIGN.odb | python3 slvt_share.py --netlist DESIGN.v",
    description=f"Fails when more than {LIMIT_PCT:g}% of the standard cells, taps and fill excluded, are SLVT.")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--db", help="OpenROAD database, read under openroad -python")
source.add_argument("--netlist", help="flat Verilog netlist of ASAP7 cells")
parser.add_argument("--limit", type=float, default=LIMIT_PCT,
                    help=f"largest share in percent (default {LIMIT_PCT:g}, the specification's)")
args = parser.parse_args()


def finish(success, detail):
    print(f"{'PASS' if success else 'FAIL'} slvt: {detail}")
    sys.exit(0 if success else 1)


# =============================================================================
# Cell names
# =============================================================================


def database_cells(path):
    try:
        import openroad
    except ImportError:
        finish(False, "--db needs openroad -python")
    if not pathlib.Path(path).is_file():
        finish(False, f"missing {path}")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        finish(False, f"{path} holds no block")
    masters = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in PHYSICAL_TYPES:
            masters.append("physical")
        else:
            masters.append(master.getName())
    return masters


KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def netlist_cells(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        finish(False, f"{path} could not be read ({error})")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if len(modules) != 1:
        finish(False, f"{path} defines {len(modules)} modules, a flat netlist has one")
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if body is None:
        finish(False, f"{path} has no module body")
    masters = []
    unparsed = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if match is None:
            unparsed.append(statement[:80])
            continue
        masters.append(match.group(1))
    for statement in unparsed[:10]:
        print(f"slvt: unparsed: {statement}")
    if unparsed:
        finish(False, f"{len(unparsed)} unparsed statements in {path}")
    return masters


masters = database_cells(args.db) if args.db else netlist_cells(args.netlist)

# =============================================================================
# Share
# =============================================================================

flavours = collections.Counter()
physical = 0
others = collections.Counter()
for master in masters:
    match = CELL.match(master)
    if master == "physical" or PHYSICAL.match(master):
        physical += 1
    elif match:
        flavours[match.group(1)] += 1
    else:
        others[master] += 1

total = sum(flavours.values())
if not total:
    finish(False, f"no standard cells in {args.db or args.netlist}")
share = 100.0 * flavours["SL"] / total
print(f"slvt: {total} standard cells: {flavours['L']} LVT, {flavours['SL']} SLVT, {flavours['R']} RVT; "
      f"{physical} taps and fill left out; other masters: "
      + (", ".join(f"{count} {name}" for name, count in sorted(others.items())) or "none"))
finish(share <= args.limit, f"{share:.1f}% SLVT of {total} cells (limit {args.limit:g}%)")
