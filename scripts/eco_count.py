# ECO instance count against the base

import argparse
import os
import re
import sys

import odb

# Fill is taken out and placed again by every ECO, and carries no logic.
FILL = re.compile(r"^(FILLER|DECAP)")


def fail(message):
    print(f"ERROR {message}", flush=True)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    print(f"Reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    instances = {}
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster().getName()
        if FILL.match(master):
            continue
        instances[inst.getName()] = (master, tuple(inst.getLocation()), inst.getOrient())
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def main():
    parser = argparse.ArgumentParser(description="Count the instances that an ECO adds, removes, moves or resizes")
    parser.add_argument("base", help="database that the ECO started from")
    parser.add_argument("revision", help="database that the ECO wrote")
    parser.add_argument("--limit", type=int, default=300, help="most instances that the ECO may touch")
    parser.add_argument("--list", type=int, default=20, help="instances to list of each kind")
    args = parser.parse_args()

    base = read(args.base)
    revision = read(args.revision)

    # Sort every instance by what happened to it
    added = sorted(set(revision) - set(base))
    removed = sorted(set(base) - set(revision))
    resized = []
    moved = []
    for name in sorted(set(base) & set(revision)):
        base_master, base_place, base_orient = base[name]
        master, place, orient = revision[name]
        if master != base_master:
            resized.append(name)
        elif place != base_place or orient != base_orient:
            moved.append(name)

    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"{label:8s} {len(names):6d}", flush=True)
        for name in names[:args.list]:
            detail = revision.get(name, base.get(name))[0]
            print(f"  {name} ({detail})")
        if len(names) > args.list:
            print(f"  and {len(names) - args.list} more")

    total = len(added) + len(removed) + len(resized) + len(moved)
    print(f"FIGURE eco_instances {total}", flush=True)
    if total > args.limit:
        fail(f"the ECO touches {total} instances, more than the limit of {args.limit}")
    print(f"PASS the ECO touches {total} instances, within the limit of {args.limit}")


if __name__ == "__main__":
    main()
