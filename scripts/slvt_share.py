# SLVT share of instances

import argparse
import os
import re
import sys

import odb

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"ERROR {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Count instances by threshold voltage")
    parser.add_argument("database", help="database, such as build/dts/3_place.odb")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    # Read the database
    if not os.path.isfile(args.database):
        fail(f"no database {args.database}")
    print(f"Reading {args.database}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{args.database} holds no design")
    block = database.getChip().getBlock()

    # Count each instance by its master
    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = 0
    macros = 0
    unknown = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
        if master.isBlock():
            macros += 1
        elif PHYSICAL.match(name):
            physical += 1
        elif found:
            counts[found.group(1)] += 1
        else:
            unknown[name] = unknown.get(name, 0) + 1
    if unknown:
        fail(f"instances of masters without a threshold voltage: {unknown}")
    cells = sum(counts.values())
    if cells == 0:
        fail(f"{args.database} holds no standard cell")
    everything = cells + physical + macros

    # Report the shares
    # Tap, fill and decap cells carry no logic and would dilute the share, so the limit is held against the logic cells alone.
    print(f"{'threshold':10s} {'instances':>10s} {'of logic':>9s} {'of all':>8s}")
    for flavour, label in FLAVOURS.items():
        print(f"{label:10s} {counts[flavour]:10d} {100 * counts[flavour] / cells:8.2f}% {100 * counts[flavour] / everything:7.2f}%")
    print(f"{'tap, fill':10s} {physical:10d} {'':9s} {100 * physical / everything:7.2f}%")
    print(f"{'macros':10s} {macros:10d} {'':9s} {100 * macros / everything:7.2f}%")
    print(f"{'total':10s} {everything:10d}")
    share = 100 * counts["SL"] / cells
    if share > args.limit:
        print(f"SLVT SHARE FAIL: {share:.2f}% of {cells} logic instances, above the limit of {args.limit:g}%")
        sys.exit(1)
    print(f"SLVT SHARE PASS: {share:.2f}% of {cells} logic instances, limit {args.limit:g}%")


main()
