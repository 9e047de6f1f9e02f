#!/usr/bin/env python3
# Functional ECO patch from two netlists

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

BLOCKS = 256
WIDTH = 64 * BLOCKS
MASK = (1 << WIDTH) - 1

# A cut point that is nearly constant under random values may be a different
# function that the patterns never separate, so such a net is reused only
# under its own name.
RARE_BITS = 48

SCAN_PORTS_LOW = ("scan_en", "scan_mode")

# The chains are stitched on the database, so the revision's synthesis still
# ties the scan outputs low.
SCAN_OUTPUTS = "scan_out"


def message(text):
    print(f"eco_cones: {text}", flush=True)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.functions = {}
        self.sequential = False
        self.evaluate = None


def tokens_of(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[!*&+|^()']|[01]", text)


def compile_function(text):
    tokens = tokens_of(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(M ^ {factor()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def product():
        result = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {factor()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = expression()
    if position != len(tokens):
        raise ValueError(f"unread tokens in function {text!r}")
    return code


def read_liberty(paths, wanted):
    cells = {}
    pattern = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable|memory|clock_gating_integrated_cell|direction|function|clock)\s*[(:]\s*(?:"([^"]*)"|([^;)]*))')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = pattern.match(line)
                if not found:
                    continue
                key = found.group(1)
                value = (found.group(2) if found.group(2) is not None else found.group(3)).strip()
                if key == "cell":
                    cell = None
                    if value in wanted and value not in cells:
                        cell = cells[value] = Cell(value)
                    pin = None
                elif cell is None:
                    continue
                elif key in ("pin", "bus"):
                    pin = value
                elif key == "direction" and pin is not None:
                    (cell.outputs if value == "output" else cell.inputs).add(pin)
                elif key == "function" and pin is not None:
                    cell.functions[pin] = value
                elif key == "clock" and pin is not None and value == "true":
                    cell.clocks.add(pin)
                elif key in ("ff", "latch", "statetable", "memory", "clock_gating_integrated_cell"):
                    cell.sequential = True
    for cell in cells.values():
        if any(pin not in cell.functions for pin in cell.outputs):
            cell.sequential = True
        if not cell.sequential:
            lines = [f"    out[{pin!r}] = {compile_function(cell.functions[pin])}" for pin in sorted(cell.outputs)]
            source = "def evaluate(v, M):\n    out = {}\n" + "\n".join(lines) + "\n    return out\n"
            scope = {}
            exec(source, scope)
            cell.evaluate = scope["evaluate"]
    return cells


# Netlists as written by OpenROAD

NAME = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+"


def database_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire") or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                found = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(\S+)", words[1])
                target = self.inputs if words[0] == "input" else self.outputs
                if found.group(1) is None:
                    target.append(database_name(found.group(3)))
                else:
                    high, low = int(found.group(1)), int(found.group(2))
                    for index in range(min(high, low), max(high, low) + 1):
                        target.append(f"{found.group(3)}[{index}]")
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.aliases[database_name(left)] = database_name(right)
            elif words[0] == "endmodule":
                continue
            else:
                found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not found:
                    raise ValueError(f"unread statement in {path}: {statement[:120]}")
                connections = {}
                for pin, bus, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\})?(" + NAME + r")?\s*\)", found.group(3)):
                    if bus:
                        members = [member.strip() for member in bus.strip("{}").split(",")]
                        for offset, member in enumerate(members):
                            connections[f"{pin}[{len(members) - 1 - offset}]"] = database_name(member)
                    elif net:
                        connections[pin] = database_name(net)
                self.instances[database_name(found.group(2))] = (found.group(1), connections)


# Random values with a bias per register group

def group_of(name):
    return re.sub(r"\\?\[\d+\\?\]", "[]", name).split("$")[0]


def bias_masks(group):
    seed = int.from_bytes(hashlib.sha256(group.encode()).digest()[:8], "little")
    generator = __import__("random").Random(seed)
    levels = [0] * 9
    polarity = 0
    for block in range(BLOCKS):
        level = 1 if generator.random() < 0.3 else generator.randint(2, 8)
        for depth in range(2, level + 1):
            levels[depth] |= ((1 << 64) - 1) << (64 * block)
        if generator.random() < 0.5:
            polarity |= ((1 << 64) - 1) << (64 * block)
    return levels, polarity


class Sources:
    def __init__(self):
        self.groups = {}

    def value(self, key):
        if key in SCAN_PORTS_LOW:
            return 0
        group = group_of(key)
        if group not in self.groups:
            self.groups[group] = bias_masks(group)
        levels, polarity = self.groups[group]
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        generator = __import__("random").Random(seed)
        value = generator.getrandbits(WIDTH)
        for depth in range(2, 9):
            value &= generator.getrandbits(WIDTH) | (MASK ^ levels[depth])
        return value ^ polarity


def identity(name):
    # Yosys appends the flop's cell type to a register's name, which can differ
    # between two syntheses of one register.
    return name.split("$")[0]


def source_key(instance, pin):
    return f"{instance}/{pin}"


class Design:
    def __init__(self, netlist, cells, sources):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.sinks = {}
        self.values = {}
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for constant in ("1'b0", "1'b1"):
            self.driver[constant] = ("port", constant)
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"no Liberty cell for {master} ({name})")
            for pin, net in connections.items():
                if pin in cell.outputs or re.sub(r"\[\d+\]$", "", pin) in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
                    if cell.sequential and pin not in cell.clocks:
                        self.sinks[(name, pin)] = net
        for port in netlist.outputs:
            net = netlist.aliases.get(port, port)
            self.sinks[("port", port)] = net
        self.simulate(sources)

    def simulate(self, sources):
        values = self.values
        for net, (name, pin) in self.driver.items():
            if name == "port":
                values[net] = {"1'b0": 0, "1'b1": MASK}.get(net, None)
                if values[net] is None:
                    values[net] = sources.value(net)
            elif self.cells[self.netlist.instances[name][0]].sequential:
                values[net] = sources.value(source_key(identity(name), pin))
        pending = {}
        ready = []
        for name, (master, connections) in self.netlist.instances.items():
            cell = self.cells[master]
            if cell.sequential:
                continue
            count = sum(1 for pin, net in connections.items() if pin in cell.inputs and net not in values)
            pending[name] = count
            if count == 0:
                ready.append(name)
        waiting = defaultdict(list)
        for name, count in pending.items():
            if count:
                master, connections = self.netlist.instances[name]
                for pin, net in connections.items():
                    if pin in self.cells[master].inputs and net not in values:
                        waiting[net].append(name)
        while ready:
            name = ready.pop()
            master, connections = self.netlist.instances[name]
            cell = self.cells[master]
            inputs = {pin: values.get(connections.get(pin), 0) for pin in cell.inputs}
            for pin, value in cell.evaluate(inputs, MASK).items():
                net = connections.get(pin)
                if net is None or net in values:
                    continue
                values[net] = value
                for other in waiting.pop(net, []):
                    pending[other] -= 1
                    if pending[other] == 0:
                        ready.append(other)
        left = [name for name, count in pending.items() if count]
        if left:
            # nets with no driver read 0, as in sign-off's simulation
            undriven = [net for net in waiting if net not in self.driver]
            for net in undriven:
                values[net] = 0
                for other in waiting.pop(net):
                    pending[other] -= 1
            if any(pending[name] for name in left):
                raise ValueError(f"{sum(1 for name in left if pending[name])} cells are in a loop or undriven")
            self.simulate_rest(left)

    def simulate_rest(self, names):
        # finish cells that waited only on undriven nets
        values = self.values
        changed = True
        while changed:
            changed = False
            for name in names:
                master, connections = self.netlist.instances[name]
                cell = self.cells[master]
                if any(connections.get(pin) not in values for pin in cell.inputs if connections.get(pin)):
                    continue
                for pin, value in cell.evaluate({pin: values.get(connections.get(pin), 0) for pin in cell.inputs}, MASK).items():
                    net = connections.get(pin)
                    if net is not None and net not in values:
                        values[net] = value
                        changed = True


def popcount(value):
    return bin(value).count("1")


def tcl(name):
    return "{" + name + "}"


class Patch:
    def __init__(self, start, revision, cells, sources, tag):
        self.start = start
        self.revision = revision
        self.cells = cells
        self.sources = sources
        self.tag = tag
        self.lines = []
        self.counter = 0
        self.added_cells = []
        self.realized = {}
        self.forbidden = set()
        self.new = Design(revision, cells, sources)
        self.refresh()

    def refresh(self):
        self.base = Design(self.start, self.cells, self.sources)
        self.by_value = defaultdict(list)
        for net, value in self.base.values.items():
            self.by_value[value].append(net)
        self.realized = {}
        self.start_registers = {identity(name): name for name, (master, _) in self.start.instances.items()
                                if self.cells[master].sequential and self.cells[master].clocks}

    def new_name(self, prefix, kind):
        self.counter += 1
        return f"{prefix}{self.tag}_{kind}{self.counter}"

    # Netlist edits, kept in the model and written as Tcl
    def add_net(self, name):
        self.lines.append(f"eco_add_net {tcl(name)}")

    def add_cell(self, name, master, source):
        self.start.instances[name] = (master, {})
        self.added_cells.append((name, master, source))
        self.lines.append(f"eco_add_cell {tcl(name)} {master}")

    def connect(self, name, pin, net):
        self.start.instances[name][1][pin] = net
        self.lines.append(f"eco_connect {tcl(name)} {pin} {tcl(net)}")

    def rewire(self, name, pin, net):
        self.start.instances[name][1][pin] = net
        self.lines.append(f"eco_rewire {tcl(name)} {pin} {tcl(net)}")

    # A start net of the same function, the least loaded copy of a buffer tree
    # first, so that a new gate does not slow a net that repair has buffered
    def reusable(self, net):
        value = self.new.values.get(net)
        if value is None:
            return None
        candidates = [candidate for candidate in self.by_value.get(value, []) if candidate not in self.forbidden]
        bits = popcount(value)
        if min(bits, WIDTH - bits) < RARE_BITS:
            candidates = [net] if net in self.base.values and self.base.values[net] == value else []
        if not candidates:
            return None
        return min(candidates, key=lambda candidate: (len(self.base.loads.get(candidate, [])), candidate))

    # Copy a revision net's cone down to nets that the start netlist has
    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: revision net {net} has no driver")
        name, pin = driver
        if name == "port":
            self.realized[net] = net
            return net
        master, connections = self.revision.instances[name]
        if self.cells[master].sequential:
            start_name = self.start_registers.get(identity(name), name)
            start_net = self.start.instances.get(start_name, (None, {}))[1].get(pin)
            if start_net is None:
                raise SystemExit(f"eco_cones: output {name}/{pin} is not in the start netlist")
            self.realized[net] = start_net
            return start_net
        existing = self.reusable(net)
        if existing is not None:
            self.realized[net] = existing
            return existing
        prefix = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
        cell_name = self.new_name(prefix, "")
        self.add_cell(cell_name, master, name)
        for output_pin in sorted(self.cells[master].outputs):
            if output_pin in connections:
                output_net = self.new_name(prefix, "net")
                self.add_net(output_net)
                self.connect(cell_name, output_pin, output_net)
                self.realized[connections[output_pin]] = output_net
        for input_pin in sorted(self.cells[master].inputs):
            if input_pin in connections:
                self.connect(cell_name, input_pin, self.realize(connections[input_pin]))
        return self.realized[net]

    # Skip the buffers that synthesis put ahead of a net. It buffered for a
    # netlist without wires, and the ECO stage sizes new gates by their load.
    def unbuffered(self, net):
        while True:
            name, _ = self.new.driver.get(net, ("port", None))
            if name == "port":
                return net
            master, connections = self.revision.instances[name]
            if not master.startswith("BUF") or self.cells[master].sequential or "A" not in connections:
                return net
            net = connections["A"]

    def loads_through_buffers(self, net, prefix):
        found = []
        for name, pin in self.base.loads.get(net, []):
            master = self.start.instances[name][0]
            if name.startswith(prefix):
                found.append((name, pin))
            elif master.startswith("BUF") and not self.cells[master].sequential:
                output = self.start.instances[name][1].get("Y")
                if output is not None:
                    found.extend(self.loads_through_buffers(output, prefix))
        return found

    # Nets behind the given pins, which must not feed the cones that take their place
    def fanout_nets(self, pins):
        found = set()
        stack = list(pins)
        while stack:
            name, _ = stack.pop()
            master, connections = self.start.instances[name]
            if self.cells[master].sequential:
                continue
            for pin in self.cells[master].outputs:
                net = connections.get(pin)
                if net is not None and net not in found:
                    found.add(net)
                    stack.extend(self.base.loads.get(net, []))
        return found

    def sink_differences(self):
        differences = []
        for key, net in sorted(self.new.sinks.items()):
            name, pin = key
            if name == "port" and pin.startswith(SCAN_OUTPUTS):
                continue
            start_name = name if name == "port" else self.start_registers.get(identity(name), name)
            start_key = (start_name, pin)
            if start_key not in self.base.sinks:
                continue
            if self.new.values.get(net, 0) != self.base.values.get(self.base.sinks[start_key], 0):
                differences.append((start_key, net))
        return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--revision", required=True, help="flat netlist of the revision's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rewire", help="functions whose loads move to another revision net")
    parser.add_argument("--tag", required=True, help="prefix of new cell names")
    parser.add_argument("--out", required=True, help="Tcl patch to write")
    arguments = parser.parse_args()

    message(f"reading {arguments.start} and {arguments.revision}")
    start = Netlist(arguments.start)
    revision = Netlist(arguments.revision)
    masters = {master for master, _ in start.instances.values()} | {master for master, _ in revision.instances.values()}
    message(f"reading Liberty for {len(masters)} masters")
    cells = read_liberty(arguments.liberty, masters)
    missing = sorted(masters - set(cells))
    if missing:
        raise SystemExit(f"eco_cones: no Liberty for {', '.join(missing[:10])}")

    message(f"simulating both netlists ({len(start.instances)} and {len(revision.instances)} cells, {WIDTH} patterns)")
    patch = Patch(start, revision, cells, Sources(), arguments.tag)
    new = patch.new

    # Registers that appear or go
    revision_registers = {identity(name): name for name, (master, _) in revision.instances.items()
                          if cells[master].sequential and cells[master].clocks}
    added = sorted(revision_registers[key] for key in set(revision_registers) - set(patch.start_registers))
    removed = sorted(patch.start_registers[key] for key in set(patch.start_registers) - set(revision_registers)
                     if "DFF" in start.instances[patch.start_registers[key]][0]
                     or "SDF" in start.instances[patch.start_registers[key]][0])
    message(f"{len(added)} registers added, {len(removed)} removed")
    for name in added:
        if "DFF" not in revision.instances[name][0]:
            raise SystemExit(f"eco_cones: new sequential cell {name} ({revision.instances[name][0]}) is not a flop")

    # Create the new flops, so that their outputs exist for the cones
    flop_lines = []
    for name in added:
        master, connections = revision.instances[name]
        clock_net = connections.get("CLK")
        peers = sorted(peer for peer, (peer_master, peer_connections) in revision.instances.items()
                       if peer_connections.get("CLK") == clock_net and identity(peer) in patch.start_registers
                       and "DFF" in peer_master)
        prefix = name.split("/")[0] + "/"
        near = [patch.start_registers[identity(peer)] for peer in peers if peer.startswith(prefix)] or \
               [patch.start_registers[identity(peer)] for peer in peers]
        if not near:
            raise SystemExit(f"eco_cones: no flop of the start netlist shares the clock of {name}")
        output_net = patch.new_name(name.rsplit("/", 1)[0] + "/" if "/" in name else "", "q")
        patch.add_net(output_net)
        start.instances[name] = (master, {"QN": output_net})
        patch.start_registers[identity(name)] = name
        scan_master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        flop_lines.append(f"eco_add_flop {tcl(name)} {scan_master} {tcl(output_net)} [list {' '.join(tcl(peer) for peer in near)}]")
    patch.lines.extend(flop_lines)
    if added:
        patch.refresh()

    # Move the loads that the rewire list names
    if arguments.rewire:
        moves = []
        with open(arguments.rewire) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if len(words) not in (2, 3):
                    raise SystemExit(f"eco_cones: unread line in {arguments.rewire}: {line.strip()}")
                old_net, revision_net = words[0], words[1]

                # A leading ! names the inverse of a revision net, so that the
                # loads of an inverter in the start netlist can move as well
                inverted = old_net.startswith("!")
                old_net = old_net.lstrip("!")
                if old_net not in new.values or revision_net not in new.values:
                    raise SystemExit(f"eco_cones: {old_net} or {revision_net} is not in the revision netlist")
                old_value = new.values[old_net] ^ MASK if inverted else new.values[old_net]

                # Find the start nets of the old function by value, since repair
                # renames nets, and keep the roots of their buffer trees
                carriers = set(patch.by_value.get(old_value, []))
                roots = []
                for carrier in sorted(carriers):
                    name, _ = patch.base.driver.get(carrier, ("port", None))
                    if name != "port":
                        master, connections = start.instances[name]
                        if master.startswith("BUF") and connections.get("A") in carriers:
                            continue
                    roots.append(carrier)
                if not roots:
                    raise SystemExit(f"eco_cones: no start net carries {old_net}")
                loads = []
                for root in roots:
                    loads.extend(patch.loads_through_buffers(root, words[2]) if len(words) == 3 else patch.base.loads[root])
                if not loads:
                    raise SystemExit(f"eco_cones: {old_net} has no loads to move ({line.strip()})")
                message(f"{'!' if inverted else ''}{old_net} is carried by {', '.join(roots)}")
                moves.append((loads, revision_net))
        patch.forbidden = patch.fanout_nets([pin for loads, _ in moves for pin in loads])
        for loads, revision_net in moves:
            target = patch.realize(patch.unbuffered(revision_net))
            for name, pin in loads:
                patch.rewire(name, pin, target)
            message(f"moved {len(loads)} loads to {revision_net}")
        patch.forbidden = set()
        patch.refresh()

    # Sinks whose function still differs, and clock gates that the flow cloned
    differences = patch.sink_differences()
    for name in added:
        master, connections = revision.instances[name]
        for pin in sorted(cells[master].inputs - cells[master].clocks):
            if pin in connections:
                differences.append(((name, pin), connections[pin]))
    message(f"{len(differences)} sink pins change function")
    old_values = defaultdict(list)
    for (name, pin), _ in differences:
        if (name, pin) in patch.base.sinks:
            old_values[(patch.base.values.get(patch.base.sinks[(name, pin)], 0), pin)].append(name)
    followers = []
    revision_names = {identity(name) for name in revision.instances}
    for (name, pin), net in patch.base.sinks.items():
        if name == "port" or identity(name) in revision_names or "ICG" not in start.instances[name][0]:
            continue
        originals = [original for original in old_values.get((patch.base.values.get(net, 0), pin), [])
                     if "ICG" in start.instances[original][0]]
        if originals:
            followers.append(((name, pin), originals[0]))

    # Copy the cones of the changed sinks
    targets = {}
    for (name, pin), net in differences:
        target = patch.realize(net)
        targets[(name, pin)] = target
        if name == "port":
            patch.lines.append(f"eco_rewire_port {tcl(pin)} {tcl(target)}")
        elif name in added:
            patch.connect(name, pin, target)
        else:
            patch.rewire(name, pin, target)
    for (name, pin), original in followers:
        patch.rewire(name, pin, targets[(original, pin)])
    for name in removed:
        del start.instances[name]
        patch.lines.append(f"eco_remove_flop {tcl(name)}")

    # Check the patched netlist against the revision at every sink
    patch.refresh()
    left = patch.sink_differences()
    for (name, pin), _ in left[:20]:
        message(f"still differs: {name}/{pin}")
    message(f"{len(left)} sink pins differ after the patch")

    with open(arguments.out, "w") as handle:
        handle.write(f"# Functional patch written by scripts/eco_cones.py from {arguments.revision}\n\n")
        nets = [line for line in patch.lines if line.startswith("eco_add_net")]
        cells_first = [line for line in patch.lines if line.startswith(("eco_add_cell", "eco_add_flop"))]
        rest = [line for line in patch.lines if not line.startswith(("eco_add_net", "eco_add_cell", "eco_add_flop"))]
        handle.write("\n".join(nets + cells_first + rest) + "\n")

    message(f"patch: {len(patch.added_cells)} cells and {len(added)} flops added, "
            f"{len(differences)} sink pins and {len(followers)} cloned clock gate pins rewired, {len(removed)} flops removed")
    for (name, pin), _ in differences[:40]:
        message(f"  changed sink {name}/{pin}")
    if len(differences) > 40:
        message(f"  and {len(differences) - 40} more")
    message(f"wrote {arguments.out}")
    if left:
        sys.exit(1)


if __name__ == "__main__":
    main()
