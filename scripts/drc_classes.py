# Detailed-route violations by place
#
# Reads the violation report that detailed_route writes (-output_drc) and the
# routed database, and puts each violation into the first of these classes
# that holds for it:
#
#   pdn      within 0.5 um of a via of the supply grid between M2 and M5
#            (the via stacks under the M5 straps)
#   dense    in a 10 um tile above 60% placed cell area
#   macro    within 5 um of the box around a macro's signal pins
#   ndr      on a clock net with a non-default rule (its srcs name one)
#   other    none of these
#
# It prints the count and share of each class, each class's count regardless
# of order (a violation may fall in several), and the leading rules within
# each class. The router writes at most 10,000 violations of each type into
# the report, so the shares are those of the violations reported, which the
# script states with the report's count.
#
#   openroad -no_init -no_splash -exit -python scripts/drc_classes.py REPORT DATABASE
#
# A line of the report that it cannot read stops it with FAIL, as does a
# report with no violation in it.

import re
import sys
from collections import Counter, defaultdict

import odb

TILE = 10.0
DENSE = 0.60
PDN_NEAR = 0.5
MACRO_NEAR = 5.0
BIN = 2.0  # um, the grid of the via index

TYPE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SRCS = re.compile(r"^\s*srcs:(.*)$")
BBOX = re.compile(r"^\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)\s*$")
CLASSES = ("pdn", "dense", "macro", "ndr", "other")


def read_report(path):
    markers = []
    kind = None
    sources = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                sources = []
                continue
            match = SRCS.match(line)
            if match:
                sources = [word[4:].replace("\\", "") for word in match.group(1).split() if word.startswith("net:")]
                continue
            match = BBOX.match(line)
            if match and kind is not None:
                x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), x1, y1, x2, y2, sources))
                kind = None
                continue
            sys.exit(f"FAIL: {path} line {number} not understood: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"FAIL: {path} ends inside a violation of type {kind}")
    if not markers:
        sys.exit(f"FAIL: {path} holds no violation")
    return markers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drc_classes.py REPORT DATABASE")
    markers = read_report(sys.argv[1])
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[2])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Vias of the supply grid from M2 to M5, indexed by bins of BIN um
    stack_layers = {"V2", "V3", "V4"}
    vias = defaultdict(list)
    via_count = Counter()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    continue
                layers = set()
                via = box.getTechVia() or box.getBlockVia()
                if via is None:
                    continue
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer is not None:
                        layers.add(layer.getName())
                if not layers & stack_layers:
                    continue
                for name in layers & stack_layers:
                    via_count[name] += 1
                rect = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
                for i in range(int(rect[0] // BIN), int(rect[2] // BIN) + 1):
                    for j in range(int(rect[1] // BIN), int(rect[3] // BIN) + 1):
                        vias[(i, j)].append(rect)
    if not via_count:
        sys.exit("FAIL: the database has no supply via between M2 and M5")
    print("Supply-grid vias between M2 and M5: " + ", ".join(f"{name} {via_count[name]}" for name in sorted(via_count)))

    def near_pdn(x1, y1, x2, y2):
        for i in range(int((x1 - PDN_NEAR) // BIN), int((x2 + PDN_NEAR) // BIN) + 1):
            for j in range(int((y1 - PDN_NEAR) // BIN), int((y2 + PDN_NEAR) // BIN) + 1):
                for (a, b, c, d) in vias.get((i, j), ()):
                    if a - PDN_NEAR <= x2 and x1 <= c + PDN_NEAR and b - PDN_NEAR <= y2 and y1 <= d + PDN_NEAR:
                        return True
        return False

    # Placed cell area by tile
    area = defaultdict(float)
    macro_boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            pins = None
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin_box = iterm.getBBox()
                if pin_box.xMax() <= pin_box.xMin():
                    continue
                r = (pin_box.xMin() / dbu, pin_box.yMin() / dbu, pin_box.xMax() / dbu, pin_box.yMax() / dbu)
                pins = r if pins is None else (min(pins[0], r[0]), min(pins[1], r[1]), max(pins[2], r[2]), max(pins[3], r[3]))
            if pins is not None:
                macro_boxes.append(pins)
            continue
        if master.getType() != "CORE":
            continue
        key = (int((box.xMin() + box.xMax()) / 2 / dbu // TILE), int((box.yMin() + box.yMax()) / 2 / dbu // TILE))
        area[key] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
    if not macro_boxes:
        sys.exit("FAIL: the database has no macro with signal pins")
    dense_tiles = {key for key, value in area.items() if value / TILE / TILE > DENSE}
    print(f"Tiles of {TILE:.0f} um above {100 * DENSE:.0f}% cell area: {len(dense_tiles)}; macros with signal pins: {len(macro_boxes)}")

    ndr_nets = set()
    for net in block.getNets():
        if net.getNonDefaultRule() is not None:
            ndr_nets.add(net.getName())
    print(f"Nets with a non-default rule: {len(ndr_nets)}")

    first = Counter()
    anyof = Counter()
    rules = defaultdict(Counter)
    for kind, layer, x1, y1, x2, y2, sources in markers:
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        hits = []
        if near_pdn(x1, y1, x2, y2):
            hits.append("pdn")
        if (int(cx // TILE), int(cy // TILE)) in dense_tiles:
            hits.append("dense")
        if any(a - MACRO_NEAR <= x2 and x1 <= c + MACRO_NEAR and b - MACRO_NEAR <= y2 and y1 <= d + MACRO_NEAR for a, b, c, d in macro_boxes):
            hits.append("macro")
        if any(name in ndr_nets for name in sources):
            hits.append("ndr")
        if not hits:
            hits.append("other")
        first[hits[0]] += 1
        for name in hits:
            anyof[name] += 1
        rules[hits[0]][(kind, layer)] += 1

    # Share of the core area in each class, on a grid of 0.5 um
    core = block.getCoreArea()
    area_first = Counter()
    points = 0
    step = 0.5
    x = core.xMin() / dbu + step / 2
    while x < core.xMax() / dbu:
        y = core.yMin() / dbu + step / 2
        while y < core.yMax() / dbu:
            points += 1
            if near_pdn(x, y, x, y):
                area_first["pdn"] += 1
            elif (int(x // TILE), int(y // TILE)) in dense_tiles:
                area_first["dense"] += 1
            elif any(a - MACRO_NEAR <= x <= c + MACRO_NEAR and b - MACRO_NEAR <= y <= d + MACRO_NEAR for a, b, c, d in macro_boxes):
                area_first["macro"] += 1
            else:
                area_first["other"] += 1
            y += step
        x += step

    total = len(markers)
    print(f"{total} violations in {sys.argv[1]} (the router reports at most 10,000 of each type)")
    print("Area is the class's share of the core area (first match; ndr has no area).")
    print(f"{'class':8s} {'first':>8s} {'share':>7s} {'any':>8s} {'share':>7s} {'area':>7s}  leading rules of the class (first match)")
    for name in CLASSES:
        lead = ", ".join(f"{kind} {layer} {count}" for (kind, layer), count in rules[name].most_common(4))
        print(f"{name:8s} {first[name]:8d} {100 * first[name] / total:6.1f}% {anyof[name]:8d} {100 * anyof[name] / total:6.1f}% {100 * area_first[name] / points:6.1f}%  {lead}")


main()
