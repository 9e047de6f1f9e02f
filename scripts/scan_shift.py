# Scan shift simulation

import argparse
import glob
import os
import re
import subprocess
import sys
import time

import openroad

SHIFT_PERIOD_PS = 10000
CHAINS = 16
RING_CHAIN = 15
EXTRA_PATTERN_BITS = 64
PREFIX = "00110101"
THROUGH_CELLS = re.compile(r"(BUF|INV|HB|CKINV)")
INVERTING_CELLS = re.compile(r"(INV|CKINV)")
PHYSICAL_CELLS = ("TAPCELL*", "FILLER*", "DECAP*")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


class ChainError(Exception):
    pass


def log(message):
    print(message, flush=True)


def fail(message):
    log(f"ERROR {message}")
    sys.exit(1)


# Chain tracing in the database

def follow(net, visited):
    """Targets behind a net through buffers and inverters, as (kind, object, inverters)."""
    targets = []
    stack = [(net, 0)]
    while stack:
        net, inverters = stack.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                targets.append(("port", bterm, inverters))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                targets.append(("flop", inst, inverters))
            elif THROUGH_CELLS.match(master):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    step = 1 if INVERTING_CELLS.match(master) else 0
                    stack.append((output.getNet(), inverters + step))
    return targets


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        master = source.getMaster().getName()
        if THROUGH_CELLS.match(master):
            net = next(term for term in source.getITerms() if term.isInputSignal()).getNet()
        elif master.startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        else:
            return None
    return None


def trace_chain(block, chain, limit):
    """Flops from scan_in to scan_out of one chain, and the inverters between them."""
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = f"scan_out[{chain}]"
    if scan_in is None or scan_in.getNet() is None:
        raise ChainError(f"chain {chain}: scan_in[{chain}] is missing or unconnected")
    flops = []
    inverters = 0
    net = scan_in.getNet()
    visited = set()
    while True:
        targets = follow(net, visited)
        where = flops[-1].getName() if flops else f"scan_in[{chain}]"
        if not targets:
            raise ChainError(f"chain {chain}: no scan input or scan_out follows {where}, so the chain is cut there")
        if len(targets) > 1:
            names = [target[1].getName() for target in targets][:4]
            raise ChainError(f"chain {chain}: {where} reaches {len(targets)} scan inputs or outputs {names}")
        kind, target, steps = targets[0]
        inverters += steps
        if kind == "port":
            if target.getName() != scan_out:
                raise ChainError(f"chain {chain}: ends at {target.getName()}, not {scan_out}")
            return flops, inverters
        flops.append(target)
        if len(flops) > limit:
            raise ChainError(f"chain {chain}: loops back on itself after {where}")
        net = target.findITerm("QN").getNet()
        if net is None:
            raise ChainError(f"chain {chain}: {target.getName()} has no QN net")


def trace_chains(block):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    chains = []
    errors = []
    for chain in range(CHAINS):
        try:
            flops, inverters = trace_chain(block, chain, len(scan_flops))
        except ChainError as error:
            errors.append(str(error))
            chains.append(None)
            continue
        clocks = sorted({clock_root(inst) or "none" for inst in flops})
        # Count every flop as one inversion, since SDFH has only QN
        polarity = (len(flops) + inverters) % 2
        chains.append({"flops": flops, "polarity": polarity, "clocks": clocks})
        sense = "inverted" if polarity else "true"
        log(f"  chain {chain:2d}: {len(flops):5d} flops, {inverters} inverters, on {', '.join(clocks)}, scan_out {sense}")
    on_chains = sum(len(chain["flops"]) for chain in chains if chain)
    if not errors and on_chains != len(scan_flops):
        errors.append(f"{on_chains} of {len(scan_flops)} scan flops are on chains")
    for chain, entry in enumerate(chains):
        wanted = "ring_clk" if chain == RING_CHAIN else "clk"
        if entry and entry["clocks"] != [wanted]:
            errors.append(f"chain {chain} is clocked by {entry['clocks']}, not {wanted}")
    return chains, errors


# Simulation sources

def liberty_files(platform):
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")
            if len(found) != 1:
                fail(f"expected one typical {group} {flavour} Liberty file, found {found}")
            files.append(found[0])
    return files


def cell_models(platform, path):
    commands = [f"read_liberty -ignore_miss_func {name}" for name in liberty_files(platform)]
    commands.append(f"write_verilog -noattr {path}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read the cell Liberty files:\n{result.stderr[-2000:]}")
    with open(path) as handle:
        return set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))


def own_models(masters, modelled, path):
    """Models for the clock gates, which read_liberty leaves out, and empty physical cells."""
    with open(path, "w") as handle:
        for master in sorted(masters - modelled):
            if master.startswith("ICG"):
                handle.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                             "  reg enable_latch;\n"
                             "  always_latch\n"
                             "    if (!CLK)\n"
                             "      enable_latch = ENA | SE;\n"
                             "  assign GCLK = CLK & enable_latch;\n"
                             "endmodule\n\n")
            elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
                handle.write(f"module {master};\nendmodule\n\n")
            else:
                fail(f"no simulation model for cell {master}")


def netlist_masters(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", handle.read(), re.M))


def prbs(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def write_patterns(path, cycles):
    patterns = []
    for chain in range(CHAINS):
        bits = [int(bit) for bit in PREFIX] + prbs(0x1234 + 977 * chain, cycles - len(PREFIX))
        patterns.append(bits)
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    return patterns


def port_connections(block):
    buses = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", bterm.getName())
        buses[base] = bterm.getIoType()
    held = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "1'b1", "ring_rst_n": "1'b1",
            "scan_en": "1'b1", "scan_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for name, direction in sorted(buses.items()):
        if name in held:
            connections.append(f".{name}({held[name]})")
        elif direction == "INPUT":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    missing = [name for name in held if name not in buses]
    if missing:
        fail(f"the design has no port {missing}")
    return ",\n    ".join(connections)


def write_bench(path, block, cycles, pattern_path, output_path):
    half = SHIFT_PERIOD_PS // 2
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ps/1ps
module scan_shift_bench;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [{CHAINS - 1}:0] scan_in;
  wire [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] pattern [0:{cycles - 1}];
  integer out_file;

  always #{half} clk = ~clk;
  always #{half} ring_clk = ~ring_clk;

  dts dut (
    {port_connections(block)}
  );

  initial begin
    $readmemb("{pattern_path}", pattern);
    out_file = $fopen("{output_path}", "w");
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= {cycles}; cycle++) begin
      @(negedge clk);
      $fdisplay(out_file, "%b", scan_out);
      if (cycle < {cycles})
        scan_in = pattern[cycle];
      if (cycle % 500 == 0)
        $display("  shifted %0d of {cycles} cycles", cycle);
    end
    $fclose(out_file);
    $finish;
  end
endmodule
""")


# Result comparison

def read_outputs(path, cycles):
    outputs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not re.fullmatch(r"[01]{%d}" % CHAINS, line.strip()):
                fail(f"{path} line {number} is not a {CHAINS}-bit scan_out value: {line.strip()!r}")
            outputs.append([int(bit) for bit in reversed(line.strip())])
    if len(outputs) != cycles:
        fail(f"{path} holds {len(outputs)} cycles, expected {cycles}")
    return outputs


def compare(chain, entry, pattern, outputs, cycles):
    length = len(entry["flops"])
    polarity = entry["polarity"]
    observed = [outputs[cycle - 1][chain] for cycle in range(1, cycles + 1)]
    misses = [cycle for cycle in range(length, cycles + 1)
              if observed[cycle - 1] != pattern[cycle - length] ^ polarity]
    sense = "inverted" if polarity else "true"
    if not misses:
        log(f"  chain {chain:2d}: {length:5d} flops, {sense}, {cycles - length + 1} bits out in order   pass")
        return True

    # Look for the delay and polarity that the chain shows instead
    found = "no delay matches"
    for delay in range(0, cycles - len(PREFIX)):
        for flip in (0, 1):
            if all(observed[cycle - 1] == pattern[cycle - delay] ^ flip for cycle in range(max(delay, 1), cycles + 1)):
                found = f"it shifts in {delay} cycles, {'inverted' if flip else 'true'}"
                break
        else:
            continue
        break
    log(f"  chain {chain:2d}: {length:5d} flops, {sense}, {len(misses)} bits wrong from cycle {misses[0]}, {found}   FAIL")
    return False


def run(command, log_path):
    log(f"  running {command[0]}, log {log_path}")
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("  shifted"):
                log(line.rstrip())
        process.wait()
    if process.returncode != 0:
        with open(log_path) as handle:
            tail = handle.readlines()[-15:]
        fail(f"{command[0]} stopped with exit code {process.returncode}:\n{''.join(tail)}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    parser.add_argument("database", help="database with stitched chains, such as build/dts/3_place.odb")
    parser.add_argument("--netlist", help="netlist to simulate in place of one written from the database")
    parser.add_argument("--work", default="build/owncheck/scan_shift", help="folder for the simulation")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Trace the chains in the database
    if not os.path.isfile(args.database):
        fail(f"no database {args.database}")
    log(f"Reading {args.database}")
    openroad.set_thread_count(args.threads)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    log("Tracing the chains from scan_in to scan_out")
    chains, errors = trace_chains(block)
    for error in errors:
        log(f"ERROR {error}")
    if any(entry is None for entry in chains):
        fail("a chain could not be traced, so nothing was simulated")

    # Write the netlist and the models
    if args.netlist:
        netlist = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist):
            fail(f"no netlist {args.netlist}")
    else:
        netlist = os.path.join(work, "netlist.v")
        design.evalTclString(f"write_verilog -remove_cells {{{' '.join(PHYSICAL_CELLS)}}} {netlist}")
    log(f"Simulating {netlist} with Verilator")
    models = os.path.join(work, "cells.v")
    modelled = cell_models(platform, models)
    own = os.path.join(work, "own_cells.v")
    own_models(netlist_masters(netlist), modelled, own)

    # Write the patterns and the testbench
    longest = max(len(entry["flops"]) for entry in chains)
    cycles = 2 * longest + EXTRA_PATTERN_BITS
    patterns = write_patterns(os.path.join(work, "pattern.mem"), cycles)
    output_path = os.path.join(work, "scan_out.txt")
    bench = os.path.join(work, "scan_shift_bench.sv")
    write_bench(bench, block, cycles, os.path.join(work, "pattern.mem"), output_path)
    log(f"Pattern: {PREFIX} and a PRBS-15 sequence for each chain, {cycles} cycles of {SHIFT_PERIOD_PS} ps")

    # Compile with Verilator
    # Verilator built and shifted this netlist in 3 minutes, where Icarus with the kit's gate models took 18.
    sram_models = sorted(glob.glob("rtl/sram_models/*.sv"))
    if not sram_models:
        fail("no macro models in rtl/sram_models")
    if os.path.exists(output_path):
        os.remove(output_path)
    compile_started = time.time()
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_bench",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0",
         "--Mdir", os.path.join(work, "obj"), "-o", "scan_shift_bench",
         bench, netlist, models, own, *[os.path.abspath(path) for path in sram_models]],
        os.path.join(work, "verilator.log"))
    log(f"  compiled in {time.time() - compile_started:.0f} s")

    # Shift
    shift_started = time.time()
    run([os.path.join(work, "obj", "scan_shift_bench")], os.path.join(work, "simulation.log"))
    log(f"  simulated in {time.time() - shift_started:.0f} s")

    # Compare every chain
    log("Comparing scan_out with scan_in")
    outputs = read_outputs(output_path, cycles)
    passed = [compare(chain, entry, patterns[chain], outputs, cycles) for chain, entry in enumerate(chains)]
    failed = passed.count(False) + len(errors)
    log(f"Run time {time.time() - started:.0f} s")
    if failed:
        log(f"SCAN SHIFT FAIL: {passed.count(False)} chains shift wrongly, {len(errors)} chain errors")
        sys.exit(1)
    log(f"SCAN SHIFT PASS: {CHAINS} chains, {sum(len(entry['flops']) for entry in chains)} flops")


main()
