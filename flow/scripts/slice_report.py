# -----------------------------------------------------------------------------
# slice_report.py
# Share of scripted registers still on their sites
# -----------------------------------------------------------------------------

# Run as: openroad -python -exit flow/scripts/slice_report.py DB SITES [--limit 95]

import argparse
import math
import sys
from collections import defaultdict

import odb

TOLERANCE_UM = 1.0


def read_sites(path):
    sites = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: expected 5 fields, found {len(fields)}")
            name, group, x, y, _ = fields
            sites.append((name, group, float(x), float(y)))
    if not sites:
        raise SystemExit(f"{path}: no sites")
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("sites")
    parser.add_argument("--limit", type=float, default=95.0, help="least share in percent")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.db) is None:
        raise SystemExit(f"cannot read {args.db}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    total = defaultdict(int)
    kept = defaultdict(int)
    misses = []
    for name, group, x, y in read_sites(args.sites):
        total[group] += 1
        inst = block.findInst(name)
        if inst is None:
            misses.append((math.inf, name, "missing"))
            continue
        location_x, location_y = inst.getLocation()
        distance = math.hypot(location_x / dbu - x, location_y / dbu - y)
        if distance <= TOLERANCE_UM:
            kept[group] += 1
        else:
            misses.append((distance, name, f"{distance:.2f} um away"))

    print(f"{'Group':<8} {'Registers':>10} {'Within 1 um':>12} {'Share':>8}")
    for group in sorted(total):
        share = 100.0 * kept[group] / total[group]
        print(f"{group:<8} {total[group]:>10} {kept[group]:>12} {share:>7.1f}%")
    all_total = sum(total.values())
    all_kept = sum(kept.values())
    share = 100.0 * all_kept / all_total
    print(f"{'all':<8} {all_total:>10} {all_kept:>12} {share:>7.1f}%")

    for _, name, reason in sorted(misses, reverse=True)[:10]:
        print(f"  off site: {name} ({reason})")

    if share < args.limit:
        print(f"SLICES FAIL: {share:.1f}% within {TOLERANCE_UM} um, limit {args.limit}%")
        sys.exit(1)
    print(f"SLICES PASS: {share:.1f}% within {TOLERANCE_UM} um, limit {args.limit}%")


main()
