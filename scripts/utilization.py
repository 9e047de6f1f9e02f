# Core utilization

import argparse
import os
import re
import sys

import odb

PHYSICAL = re.compile(r"(FILLER|DECAP)")
TAP = re.compile(r"TAPCELL")


def fail(message):
    print(f"ERROR {message}", flush=True)
    sys.exit(1)


def read_database(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    print(f"Reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    return database


def measure(block):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    if core.dx() <= 0 or core.dy() <= 0:
        fail("the database has no core area")
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        if master.isBlock():
            areas["macros"] += area
        elif TAP.match(master.getName()):
            areas["taps"] += area
        elif PHYSICAL.match(master.getName()):
            areas["fill"] += area
        else:
            areas["cells"] += area
    core_area = core.dx() * core.dy() / units / units
    return {
        "core": (core.dx() / units, core.dy() / units),
        "die": (die.dx() / units, die.dy() / units),
        "areas": areas,
        "core_area": core_area,
        "utilization": 100 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area,
    }


def report(name, figures):
    core_width, core_height = figures["core"]
    die_width, die_height = figures["die"]
    areas = figures["areas"]
    print(f"  {name}")
    print(f"    die  {die_width:9.3f} x {die_height:8.3f} um")
    print(f"    core {core_width:9.3f} x {core_height:8.3f} um, {figures['core_area']:10.1f} um2")
    print(f"    cells {areas['cells']:9.1f} um2, taps {areas['taps']:7.1f} um2, macros {areas['macros']:9.1f} um2"
          f", fill and decap {areas['fill']:.1f} um2 (not counted)")
    print(f"    utilization {figures['utilization']:.2f}%")


def main():
    parser = argparse.ArgumentParser(description="Utilization of the core: cells, taps and macros over its area")
    parser.add_argument("database", help="database, such as build/dts/2_floorplan.odb or build/dts/6_final.odb")
    parser.add_argument("--floorplan", default="build/dts/2_floorplan.odb",
                        help="floorplan database that a later stage is compared with")
    parser.add_argument("--target", type=float, default=46.0, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="allowed distance from the target in points")
    args = parser.parse_args()

    misses = []
    database = read_database(args.database)
    figures = measure(database.getChip().getBlock())
    report(args.database, figures)
    at_floorplan = os.path.basename(args.database).startswith("2_")

    # Hold the floorplan to the starting target
    if at_floorplan:
        distance = figures["utilization"] - args.target
        if abs(distance) > args.tolerance:
            misses.append(f"utilization {figures['utilization']:.2f}% at the floorplan is {distance:+.2f} points "
                          f"from the {args.target:g}% target (tolerance {args.tolerance:g})")
        print(f"Target at the floorplan {args.target:g}% within {args.tolerance:g} points")

    # Compare a later stage with its floorplan
    # The outline is fixed at the floorplan, so only the cells may grow.
    else:
        start_database = read_database(args.floorplan)
        start = measure(start_database.getChip().getBlock())
        report(args.floorplan, start)
        for outline in ("core", "die"):
            if any(abs(now - then) > 1e-3 for now, then in zip(figures[outline], start[outline])):
                misses.append(f"the {outline} is {figures[outline][0]:.3f} x {figures[outline][1]:.3f} um, "
                              f"not {start[outline][0]:.3f} x {start[outline][1]:.3f} um as at the floorplan")
        growth = figures["areas"]["cells"] / start["areas"]["cells"] - 1
        print(f"Utilization went from {start['utilization']:.2f}% at the floorplan to {figures['utilization']:.2f}%, "
              f"cell area {100 * growth:+.1f}%")
        if figures["utilization"] > 100:
            misses.append(f"utilization {figures['utilization']:.2f}% is above 100%")

    for miss in misses:
        print(f"  MISS {miss}")
    if misses:
        print(f"UTILIZATION FAIL: {len(misses)} misses")
        sys.exit(1)
    print(f"UTILIZATION PASS: {figures['utilization']:.2f}%")


main()
