# ============================================================================
# check_slvt.py : SLVT share of the cells at each level
# ============================================================================

import argparse
import sys
from collections import Counter

import odb

SLVT_SHARE_MAX = 0.28
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLAVORS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}
ODB_HEADER = b"EHTABDAN"

failures = []


def report(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {name:34s} {figure}")
    if not passed:
        failures.append(name)


# The header is checked first because openroad aborts on a file that is not
# a database.
def load(path):
    try:
        with open(path, "rb") as handle:
            header = handle.read(len(ODB_HEADER))
    except OSError as error:
        raise RuntimeError(f"cannot read {path}: {error.strerror}")
    if header != ODB_HEADER:
        raise RuntimeError(f"{path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise RuntimeError(f"cannot read {path}")
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise RuntimeError(f"{path} holds no design")
    return block


def flavor(master_name):
    suffix = master_name[master_name.rfind("_"):]
    return FLAVORS.get(suffix, "other")


# ============================================================================
# Count
# ============================================================================

def check_level(level, path):
    block = load(path)
    area_per_um2 = block.getDbUnitsPerMicron() ** 2
    counts = Counter()
    areas = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_ONLY):
            continue
        kind = flavor(master.getName())
        counts[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight() / area_per_um2

    total = sum(counts.values())
    if total == 0:
        report(f"{level} SLVT share", False, f"no standard cells in {path}")
        return

    print(f"      {level}: {path}")
    print(f"      {'Flavor':8s} {'Cells':>9s} {'Share':>7s} {'Area um2':>11s} {'Share':>7s}")
    total_area = sum(areas.values())
    for kind in sorted(counts, key=counts.get, reverse=True):
        print(f"      {kind:8s} {counts[kind]:9d} {100 * counts[kind] / total:6.2f}% "
              f"{areas[kind]:11.1f} {100 * areas[kind] / total_area:6.2f}%")

    # The limit is on the cell count. The area share is for information.
    by_count = counts["SLVT"] / total
    by_area = areas["SLVT"] / total_area
    report(f"{level} SLVT share", by_count <= SLVT_SHARE_MAX,
           f"{100 * by_count:.2f}% of {total} cells, {100 * by_area:.2f}% of the area "
           f"(limit {100 * SLVT_SHARE_MAX:.0f}% of the cells)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--carrier-odb")
    parser.add_argument("--top-odb")
    args = parser.parse_args()

    levels = [(level, path) for level, path in (("carrier", args.carrier_odb), ("top", args.top_odb)) if path]
    if not levels:
        report("inputs read", False, "no level given")
    for level, path in levels:
        try:
            check_level(level, path)
        except Exception as error:
            report(f"{level} inputs read", False, str(error))

    print(f"{'FAIL' if failures else 'PASS'}  {len(failures)} of the checks failed")
    sys.exit(1 if failures else 0)


main()
