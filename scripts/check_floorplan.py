# Floorplan and scan target check

import argparse
import re
import sys

import odb

# Targets
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.02
ASPECT_RANGE = (1.5, 1.7)
PAIR_CHANNEL_RANGE = (8.0, 12.0)
CONTEXT_STRIP_RANGE = (26.0, 34.0)
BANK_GAP_RANGE = (1.05, 1.11)
MINIMUM_HALO = 1.0
FLUSH_TOLERANCE = 0.05
TOP_SIGNAL_LAYER = "M7"
CHAINS = 16
RING_CHAIN = 15
SLVT_SHARE = 0.28
MACRO_COUNTS = {"fakeram7_64x256": 4, "fakeram_256x128": 10, "fakeram_256x64": 2}

# Port sides and ranges along them
# A range is the share of the edge from its west or south end.
PORT_RULES = [
    (r"cmd_.*", "north", (0.0, 0.45)),
    (r"rd_.*", "north", (0.2, 0.65)),
    (r"cpl_.*", "north", (0.4, 1.0)),
    (r"pay_.*", "south", (0.4, 1.0)),
    (r"crd_valid", "south", (0.9, 1.0)),
    (r"clk|rst_n", "south", (0.3, 0.7)),
    (r"rx_in\[\d+\]", "west", (0.0, 1.0)),
    (r"rx_out\[\d+\]", "east", (0.0, 1.0)),
    (r"ring_.*", "west", (0.0, 0.3)),
    (r"scan_.*", "east", (0.0, 0.3)),
]


class Check:
    def __init__(self):
        self.misses = 0

    def expect(self, condition, message):
        print(("  ok    " if condition else "  MISS  ") + message)
        if not condition:
            self.misses += 1
        return condition


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    return int(name[1:])


def check_settings(check, settings):
    print("Flow settings")
    check.expect(abs(float(settings["core_utilization"]) - UTILIZATION) < 1e-6,
                 f"core utilization setting {settings['core_utilization']} (target {UTILIZATION})")
    aspect = float(settings["aspect_ratio"])
    check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"aspect ratio setting {aspect}")
    channel = float(settings["pair_channel"])
    check.expect(PAIR_CHANNEL_RANGE[0] <= channel <= PAIR_CHANNEL_RANGE[1], f"pair channel setting {channel} um")
    strip = float(settings["context_strip"])
    check.expect(CONTEXT_STRIP_RANGE[0] <= strip <= CONTEXT_STRIP_RANGE[1],
                 f"context strip setting {strip} um")
    check.expect(float(settings["macro_halo"]) >= MINIMUM_HALO, f"macro halo setting {settings['macro_halo']} um")
    top = settings["max_signal_layer"]
    check.expect(layer_number(top) <= layer_number(TOP_SIGNAL_LAYER), f"top signal layer setting {top}")
    check.expect(layer_number(settings["min_signal_layer"]) >= 1,
                 f"bottom signal layer setting {settings['min_signal_layer']}")
    check.expect(int(settings["scan_chains"]) == CHAINS, f"scan chain setting {settings['scan_chains']}")
    check.expect(int(settings["ring_chain"]) == RING_CHAIN, f"ring chain setting {settings['ring_chain']}")


def utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    return used / (core.dx() * core.dy())


def check_floorplan_utilization(check, block):
    print("Floorplan")
    share = utilization(block)
    check.expect(abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan {100 * share:.1f}% (target {100 * UTILIZATION:.0f}%)")


def check_outline(check, block):
    print("Outline")
    core = block.getCoreArea()
    width, height = microns(block, core.dx()), microns(block, core.dy())
    aspect = width / height
    check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"core {width:.2f} x {height:.2f} um, aspect {aspect:.2f}, wide side north")
    print(f"  info  utilization now {100 * utilization(block):.1f}%")


def check_macros(check, block, halo):
    print("Macros")
    grid = block.getTech().getManufacturingGrid()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    check.expect(counts == MACRO_COUNTS, f"macro masters {counts}")

    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        check.expect(inside, f"{name} inside the core")
        check.expect(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{name} on the manufacturing grid")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed")

    # Pins face a mirrored partner across a channel
    # The context banks stand apart: all four face east in one column.
    for inst in macros:
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient != "MY" or inst.getMaster().getName() == "fakeram7_64x256":
            continue
        partner = None
        for other in macros:
            other_box = other.getBBox()
            overlap = min(box.yMax(), other_box.yMax()) - max(box.yMin(), other_box.yMin())
            if other_box.xMin() > box.xMax() and overlap > 0:
                if partner is None or other_box.xMin() < partner.getBBox().xMin():
                    partner = other
        if not check.expect(partner is not None and partner.getOrient() == "R0",
                            f"{inst.getName()} (MY) faces an R0 partner"):
            continue
        channel = microns(block, partner.getBBox().xMin() - box.xMax())
        check.expect(PAIR_CHANNEL_RANGE[0] <= channel <= PAIR_CHANNEL_RANGE[1],
                     f"channel {channel:.2f} um to {partner.getName()}")
    banks = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"]
    for inst in banks:
        check.expect(inst.getOrient() == "MY", f"context bank {inst.getName()} faces east (MY)")
    check.expect(len({inst.getBBox().xMin() for inst in banks}) == 1 and len(banks) == 4
                 and min(inst.getBBox().xMin() for inst in banks) == core.xMin(),
                 "context banks in one column of four at the west edge")
    # The strip east of the column runs up to the first macro beside it
    column_east = max(inst.getBBox().xMax() for inst in banks)
    column_top = max(inst.getBBox().yMax() for inst in banks)
    column_bottom = min(inst.getBBox().yMin() for inst in banks)
    beside = [inst.getBBox().xMin() for inst in macros
              if inst not in banks and inst.getBBox().yMin() < column_top and inst.getBBox().yMax() > column_bottom]
    if check.expect(bool(beside), "a macro stands beside the bank column"):
        strip = microns(block, min(beside) - column_east)
        check.expect(CONTEXT_STRIP_RANGE[0] <= strip <= CONTEXT_STRIP_RANGE[1],
                     f"context strip {strip:.2f} um east of the bank column")
    for inst in macros:
        check.expect(inst.getOrient() in ("MY", "R0"), f"{inst.getName()} orientation {inst.getOrient()}")

    # Macros flush with the core edge that they touch
    tolerance = FLUSH_TOLERANCE * block.getDbUnitsPerMicron()
    north = [inst for inst in macros if inst.getMaster().getName() != "fakeram7_64x256"]
    for inst in north:
        gap = core.yMax() - inst.getBBox().yMax()
        check.expect(0 <= gap <= tolerance, f"{inst.getName()} flush with the north edge ({microns(block, gap):.3f} um)")
    west = min(macros, key=lambda inst: inst.getBBox().xMin())
    east = max(macros, key=lambda inst: inst.getBBox().xMax())
    check.expect(west.getBBox().xMin() - core.xMin() <= tolerance, f"{west.getName()} flush with the west edge")
    check.expect(core.xMax() - east.getBBox().xMax() <= tolerance, f"{east.getName()} flush with the east edge")

    # Keep-outs around macros
    keep = int(halo * block.getDbUnitsPerMicron())
    crossing = 0
    for row in block.getRows():
        row_box = row.getBBox()
        for inst in macros:
            box = inst.getBBox()
            if (row_box.xMin() < box.xMax() + keep and row_box.xMax() > box.xMin() - keep
                    and row_box.yMin() < box.yMax() + keep and row_box.yMax() > box.yMin() - keep):
                crossing += 1
    check.expect(crossing == 0, f"no row within the {halo} um halo of a macro ({crossing} found)")
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    check.expect(len(soft) >= 6, f"{len(soft)} soft blockages in channel mouths")


def check_bank_gaps(check, block):
    print("Bank column")
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"),
                   key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    order = [int(re.search(r"gen_bank\\?\[(\d+)\\?\]", inst.getName()).group(1)) for inst in banks]
    check.expect(order == list(range(len(banks))), f"banks in order from the south {order}")
    top = block.getCoreArea().yMax() - banks[-1].getBBox().yMax()
    check.expect(0 <= top <= FLUSH_TOLERANCE * block.getDbUnitsPerMicron(),
                 f"{banks[-1].getName()} flush with the north edge ({microns(block, top):.3f} um)")
    for lower, upper in zip(banks, banks[1:]):
        low, high = lower.getBBox(), upper.getBBox()
        gap = microns(block, high.yMin() - low.yMax())
        if not check.expect(low.xMin() == high.xMin() and BANK_GAP_RANGE[0] <= gap <= BANK_GAP_RANGE[1],
                            f"{upper.getName()} stands {gap:.3f} um above {lower.getName()}"):
            continue
        found = 0
        for inst in block.getInsts():
            box = inst.getBBox()
            if inst.getMaster().isBlock():
                continue
            if (box.xMin() < low.xMax() and box.xMax() > low.xMin()
                    and box.yMin() < high.yMin() and box.yMax() > low.yMax()):
                found += 1
        check.expect(found == 0, f"no cell between {lower.getName()} and {upper.getName()} ({found} found)")


def pin_position(block, bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin_side(block, bterm):
    die = block.getDieArea()
    x, y = pin_position(block, bterm)
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


def check_pins(check, block):
    print("Pins")
    die = block.getDieArea()
    misses = []
    unknown = []
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
        rule = next((rule for rule in PORT_RULES if re.fullmatch(rule[0], name)), None)
        if rule is None:
            unknown.append(name)
            continue
        side = pin_side(block, bterm)
        x, y = pin_position(block, bterm)
        if side in ("north", "south"):
            share = (x - die.xMin()) / die.dx()
        else:
            share = (y - die.yMin()) / die.dy()
        if side != rule[1] or not rule[2][0] <= share <= rule[2][1]:
            misses.append(f"{name} on the {side} edge at {100 * share:.0f}%")
    check.expect(not unknown, f"every signal pin has a side rule {unknown[:5]}")
    check.expect(not misses, f"pins on their planned sides {misses[:5]}")
    check.expect(all(layer_number(layer) <= layer_number(TOP_SIGNAL_LAYER) for layer in layers),
                 f"pin layers {sorted(layers)}")

    # Receive bus bit order
    heights_in = [pin_position(block, block.findBTerm(f"rx_in[{bit}]"))[1] for bit in range(544)]
    heights_out = [pin_position(block, block.findBTerm(f"rx_out[{bit}]"))[1] for bit in range(544)]
    check.expect(all(a < b for a, b in zip(heights_in, heights_in[1:])), "rx_in bit 0 southmost, bits in order")
    check.expect(heights_in == heights_out, "rx_out bits at the heights of rx_in bits")

    # Completion and payload slices in bit order
    for bus in ("cpl_data", "pay_data"):
        places = [pin_position(block, block.findBTerm(f"{bus}[{bit}]"))[0] for bit in range(512)]
        check.expect(all(a < b for a, b in zip(places, places[1:])), f"{bus} bits in order west to east")


def check_routing_layers(check, block):
    print("Routing layers")
    tech = block.getTech()
    top = tech.findRoutingLayer(block.getMaxRoutingLayer()) if block.getMaxRoutingLayer() > 0 else None
    name = top.getName() if top else "unset"
    check.expect(top is not None and layer_number(name) <= layer_number(TOP_SIGNAL_LAYER),
                 f"top routing layer {name}")


def source_of(net):
    while True:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return ("none", None)
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"(BUF|INV|HB|CKINV)", master):
            net = inst.findITerm("A").getNet()
        elif master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            return ("inst", inst)


def clock_of(inst):
    kind, root = source_of(inst.findITerm("CLK").getNet())
    return root if kind == "port" else None


def is_first_stage(inst):
    kind, source = source_of(inst.findITerm("D").getNet())
    if kind == "port":
        return source in ("rst_n", "ring_rst_n")
    if kind == "inst" and source.getMaster().getName().startswith("SDFH"):
        return clock_of(source) != clock_of(inst)
    return False


def next_scan_flop(net):
    # Repair may have put buffers between a flop and the next scan input.
    pending = [net]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                return inst
            if re.match(r"(BUF|HB)", inst.getMaster().getName()):
                pending.append(inst.findITerm("Y").getNet())
    return None


def check_chains(check, block):
    print("Scan chains")
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    seen = 0
    for chain in range(CHAINS):
        flops = []
        flop = next_scan_flop(block.findBTerm(f"scan_in[{chain}]").getNet())
        while flop is not None and len(flops) <= len(scan_flops):
            flops.append(flop)
            net = flop.findITerm("QN").getNet()
            flop = next_scan_flop(net)
        if not check.expect(bool(flops), f"chain {chain} starts at scan_in[{chain}]"):
            continue
        seen += len(flops)
        clocks = {clock_of(inst) for inst in flops}
        wanted = "ring_clk" if chain == RING_CHAIN else "clk"
        check.expect(clocks == {wanted}, f"chain {chain}: {len(flops)} flops on {sorted(clocks, key=str)}")
        ends = {source_of(block.findBTerm(f"scan_out[{chain}]").getNet())[1]}
        check.expect(ends == {flops[-1]}, f"chain {chain} ends at scan_out[{chain}]")
        check.expect(not is_first_stage(flops[-1]), f"chain {chain} ends off a synchronizer's first stage")
    check.expect(seen == len(scan_flops), f"{seen} of {len(scan_flops)} scan flops on chains")
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|SDFL)", inst.getMaster().getName())]
    check.expect(not plain, f"no flop left without scan {plain[:5]}")


def check_flavours(check, block):
    print("Threshold voltages")
    counts = {"R": 0, "L": 0, "SL": 0}
    for inst in block.getInsts():
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", inst.getMaster().getName())
        if found:
            counts[found.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total
    check.expect(share <= SLVT_SHARE, f"SLVT {100 * share:.1f}% of {total} cells (RVT {counts['R']}, LVT {counts['L']})")


def main():
    parser = argparse.ArgumentParser(description="Check the dts floorplan and scan targets")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", help="database written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="database after global placement or later")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    check_settings(check, settings)

    if args.floorplan:
        database = odb.dbDatabase.create()
        odb.read_db(database, args.floorplan)
        check_floorplan_utilization(check, database.getChip().getBlock())

    database = odb.dbDatabase.create()
    odb.read_db(database, args.placed)
    block = database.getChip().getBlock()
    check_outline(check, block)
    check_macros(check, block, float(settings["macro_halo"]))
    check_bank_gaps(check, block)
    check_pins(check, block)
    check_routing_layers(check, block)
    check_chains(check, block)
    check_flavours(check, block)

    print(f"{check.misses} misses" if check.misses else "All floorplan and scan targets met")
    sys.exit(1 if check.misses else 0)


main()
