#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import os
import re
import subprocess
import sys
import time

CORE_PERIOD_PS = 1250
RING_PERIOD_PS = 10000
RESET_PS = 80000
AFTER_RESET_PS = 600000
CLOCK_TO_Q = "#0.01"
SETTLE_PS = 100

# Control outputs, with the clock and cycle from which each must be known
# Cycle n is the clock period from rising edge n on, counting from 0 at the first edge that samples the reset
# pin low. Outputs that have no cycle of their own are checked from cycle 3, when the valids beside them are low.
CONTROL_OUTPUTS = {
    "cmd_ready": ("clk", 2),
    "cpl_ready": ("clk", 2),
    "rd_valid": ("clk", 3),
    "pay_valid": ("clk", 3),
    "pay_sop": ("clk", 3),
    "pay_eop": ("clk", 3),
    "pay_last": ("clk", 3),
    "pay_err": ("clk", 3),
    "ring_out_valid": ("ring_clk", 3),
    "ring_out_sop": ("ring_clk", 3),
}


def log(message):
    print(message, flush=True)


def fail(message):
    log(f"ERROR {message}")
    sys.exit(1)


def run(command, log_path, echo=None):
    log(f"  running {command[0]}, log {log_path}")
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            handle.write(line)
            lines.append(line)
            if echo and echo.match(line):
                log(line.rstrip())
        process.wait()
    if process.returncode != 0:
        fail(f"{command[0]} stopped with exit code {process.returncode}:\n{''.join(lines[-15:])}")
    return lines


def write_netlist(database, work, threads):
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\n")
        handle.write(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
        os.path.join(work, "write_netlist.log"))
    return netlist


def cell_models(platform, path):
    """The kit's models, with a clock-to-output delay on every storage cell and copies for LVT and SLVT."""
    files = sorted(glob.glob(f"{platform}/verilog/stdcell/asap7sc7p5t_*.v"))
    if not files:
        fail(f"no cell models in {platform}/verilog/stdcell")
    with open(path, "w") as handle:
        for name in files:
            with open(name) as source:
                text = source.read()

            # Delay each storage output, so that flops behind clock gates and buffers see the old data at an edge
            if "_SEQ_" in name:
                text, count = re.subn(r"^(\s*buf) (\(QN?, int_fwire_IQN?\);)", rf"\1 {CLOCK_TO_Q} \2", text, flags=re.M)
                if count == 0:
                    fail(f"found no storage output in {name}")
                log(f"  delayed {count} storage outputs in {os.path.basename(name)}")
            handle.write(text + "\n")

            # Copy the cells for the other threshold voltages, without the primitives again
            cells = re.sub(r"^primitive.*?^endprimitive", "", text, flags=re.S | re.M)
            for flavour in ("L", "SL"):
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells) + "\n")


def top_ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(r"^module\s+dts\s*\(.*?^endmodule", text, re.S | re.M)
    if not found:
        fail(f"{netlist} has no module dts")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?(\S+?)\s*;", found.group(0), re.M):
        ports[name] = (direction, int(width) + 1 if width else 1)
    if not ports:
        fail(f"found no ports of dts in {netlist}")
    return ports


def checked_outputs(ports):
    # scan_out is not judged: in functional mode it shows the last flop of a
    # chain, a data flop with no reset, and it carries meaning only in shift.
    checked = dict(CONTROL_OUTPUTS)
    missing = [name for name in CONTROL_OUTPUTS if ports.get(name, ("",))[0] != "output"]
    if missing:
        fail(f"dts has no output {missing}")
    return checked


def write_bench(path, ports, checked):
    held = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "rst_n", "ring_rst_n": "ring_rst_n"}
    connections = []
    declarations = []
    for name, (direction, width) in sorted(ports.items()):
        if name in held:
            connections.append(f".{name}({held[name]})")
        elif direction == "input":
            connections.append(f".{name}({width}'b0)")
        else:
            declarations.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")

    monitors = []
    reports = []
    for name, (clock, cycle) in checked.items():
        signal = re.sub(r"\[(\d+)\]", r"_\1", name)
        monitors.append(f"""
  integer bad_{signal} = 0;
  time first_bad_{signal} = 0;
  time known_{signal} = 0;
  time start_{signal} = 0;
  reg check_{signal} = 1'b0;
  initial begin
    repeat ({cycle + 1}) @(posedge {clock});
    start_{signal} = $time;
    #{SETTLE_PS} check_{signal} = 1'b1;
  end
  always @({name} or check_{signal})
    if (check_{signal} && (^{name} === 1'bx)) begin
      if (bad_{signal} == 0)
        first_bad_{signal} = $time;
      bad_{signal} = bad_{signal} + 1;
      known_{signal} = 0;
    end else if (check_{signal} && bad_{signal} != 0 && known_{signal} == 0) begin
      known_{signal} = $time;
    end""")
        reports.append(f'    $display("RESULT {name} %0d %0d %0d %0d %b", start_{signal}, bad_{signal}, '
                       f'first_bad_{signal}, known_{signal}, {name});')
    monitor_text = "".join(monitors)
    report_text = "\n".join(reports)

    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ps/1ps
module four_state_bench;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  integer core_cycle = -1;
{chr(10).join(declarations)}

  always #{CORE_PERIOD_PS // 2} clk = ~clk;
  always #{RING_PERIOD_PS // 2} ring_clk = ~ring_clk;
  always @(posedge clk)
    core_cycle = core_cycle + 1;

  dts dut (
    {(","+chr(10)+"    ").join(connections)}
  );
{monitor_text}

  initial begin
    #{RESET_PS};
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("  released both resets at %0d ps, core cycle %0d", $time, core_cycle);
  end

  always @(negedge clk)
    if (core_cycle % 100 == 0)
      $display("  core cycle %0d: cmd_ready %b cpl_ready %b rd_valid %b pay_valid %b ring_out_valid %b",
               core_cycle, cmd_ready, cpl_ready, rd_valid, pay_valid, ring_out_valid);

  initial begin
    #{RESET_PS + AFTER_RESET_PS};
{report_text}
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of dts is unknown after reset")
    parser.add_argument("design", help="netlist (.v) or database (.odb), such as build/dts/1_synth.v")
    parser.add_argument("--work", default="build/owncheck/four_state", help="folder for the simulation")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Take the netlist
    if not os.path.isfile(args.design):
        fail(f"no design {args.design}")
    if args.design.endswith(".odb"):
        log(f"Writing the netlist of {args.design}")
        netlist = write_netlist(os.path.abspath(args.design), work, args.threads)
    else:
        netlist = os.path.abspath(args.design)
    log(f"Simulating {netlist} with Icarus")

    # Write the models and the testbench
    models = os.path.join(work, "cells.v")
    cell_models(platform, models)
    sram_models = sorted(os.path.abspath(name) for name in glob.glob("rtl/sram_models/*.sv"))
    if not sram_models:
        fail("no macro models in rtl/sram_models")
    ports = top_ports(netlist)
    checked = checked_outputs(ports)
    bench = os.path.join(work, "four_state_bench.sv")
    write_bench(bench, ports, checked)
    log(f"Both resets low for {RESET_PS} ps from time 0, then {AFTER_RESET_PS} ps released, "
        f"clk {CORE_PERIOD_PS} ps, ring_clk {RING_PERIOD_PS} ps, scan_en and scan_mode 0")

    # Compile and run with Icarus
    compile_started = time.time()
    image = os.path.join(work, "four_state_bench.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "four_state_bench", bench, netlist, models, *sram_models],
        os.path.join(work, "iverilog.log"))
    log(f"  compiled in {time.time() - compile_started:.0f} s")
    simulate_started = time.time()
    lines = run(["vvp", "-n", image], os.path.join(work, "simulation.log"), re.compile(r"  (released|core cycle)"))
    log(f"  simulated in {time.time() - simulate_started:.0f} s")

    # Read the result of every output
    results = {}
    for line in lines:
        if line.startswith("RESULT"):
            fields = line.split()
            if len(fields) != 7 or not all(field.isdigit() for field in fields[2:6]):
                fail(f"unparsed result line: {line.strip()}")
            results[fields[1]] = [int(field) for field in fields[2:6]] + [fields[6]]
    missing = [name for name in checked if name not in results]
    if missing:
        fail(f"the simulation gave no result for {missing}")

    log("Output           clock     checked from         unknown events  first unknown  known again  final")
    failed = 0
    for name, (clock, cycle) in checked.items():
        start, bad, first, known, final = results[name]
        failed += bad != 0
        period = CORE_PERIOD_PS if clock == "clk" else RING_PERIOD_PS
        first_text = f"cycle {(first - period // 2) // period}" if bad else "-"
        known_text = f"cycle {(known - period // 2) // period}" if bad and known else ("never" if bad else "-")
        verdict = "FAIL" if bad else "pass"
        log(f"{name:16s} {clock:9s} cycle {cycle}, {start:6d} ps {bad:14d}  {first_text:>13s}  {known_text:>11s}  {final:5s} {verdict}")
    log(f"Run time {time.time() - started:.0f} s")
    if failed:
        log(f"FOUR STATE FAIL: {failed} of {len(checked)} control outputs unknown after reset")
        sys.exit(1)
    log(f"FOUR STATE PASS: {len(checked)} control outputs known from reset on")


main()
