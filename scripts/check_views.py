# Hand-off view check
#
#   python3 scripts/check_views.py --views build/dts/views --name dts
#
# Fails on a missing, empty or malformed view, on a fast Liberty whose
# clock-to-output is not below the slow one's, and on any view that does not
# load in a fresh openroad session (scripts/check_views.tcl).

import argparse
import os
import re
import subprocess
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def say(message):
    print(f"check_views: {message}", flush=True)


def head(path, size=4096):
    with open(path, "rb") as stream:
        return stream.read(size)


def tail(path, size=4096):
    with open(path, "rb") as stream:
        stream.seek(max(0, os.path.getsize(path) - size))
        return stream.read()


# A cell dts with VDD and VSS as supply pins
def liberty_form(path):
    text = head(path, 1 << 24)
    return (re.search(rb'cell\s*\(\s*"?dts"?\s*\)', text) is not None
            and all(re.search(rb'pg_pin\s*\(\s*"?%s"?\s*\)' % supply, text) for supply in (b"VDD", b"VSS")))


def expected(views, name, corners, modes):
    files = {
        f"{name}.gds": lambda p: head(p, 4) == b"\x00\x06\x00\x02",
        f"{name}.lef": lambda p: b"MACRO dts" in head(p, 1 << 20),
        f"{name}.v": lambda p: b"module dts" in head(p) and b"endmodule" in tail(p),
        f"{name}_physical.v": lambda p: b"module dts" in head(p) and b"endmodule" in tail(p),
    }
    for corner in corners:
        files[f"{name}_{corner}.lib"] = liberty_form
        files[f"{name}_{corner}.spef"] = lambda p: head(p).startswith(b"*SPEF") and b'*DESIGN "dts"' in head(p)
    for mode in modes:
        files[f"{name}_{mode}.sdc"] = lambda p: b"create_clock" in head(p, 1 << 20)
    return {os.path.join(views, file): test for file, test in files.items()}


# Parse Liberty into (name, args, attributes, groups)
def parse_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(name, args):
        nonlocal position
        attributes, groups = {}, []
        while tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[key] = value
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: unexpected {tokens[position]!r} after {key}")
            close = tokens.index(")", position)
            values = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
            position = close + 1
            if tokens[position] == "{":
                position += 1
                groups.append(group(key, values))
            else:
                if tokens[position] == ";":
                    position += 1
                attributes[key] = values
        position += 1
        return (name, args, attributes, groups)

    if tokens[0] != "library" or tokens[1] != "(":
        raise ValueError(f"{path}: no library group")
    close = tokens.index(")")
    position = close + 2
    return group("library", [tokens[2].strip('"')])


# Clock-to-output at the smallest table entry, by output pin and edge
def clock_to_output(path, clock):
    library = parse_liberty(path)
    cells = [item for item in library[3] if item[0] == "cell" and item[1] == ["dts"]]
    if not cells:
        raise ValueError(f"{path}: no cell dts")
    found = {}

    def visit(item, direction):
        kind, args, attributes, groups = item
        direction = attributes.get("direction", direction)
        for child in groups:
            if child[0] in ("pin", "bus"):
                visit(child, direction)
            elif child[0] == "timing" and kind == "pin" and direction == "output":
                timing = child[2]
                if timing.get("related_pin") != clock or timing.get("timing_type") != "rising_edge":
                    continue
                for table in child[3]:
                    if table[0] in ("cell_rise", "cell_fall") and "values" in table[2]:
                        first = float(table[2]["values"][0].split(",")[0])
                        found[(args[0], table[0])] = first

    visit(cells[0], None)
    return library[2].get("time_unit", "?"), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--name", default="dts")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    corners = options.corners.split()
    modes = options.modes.split()

    # Check that each view is there, not empty and of its format
    failed = []
    for path, test in expected(options.views, options.name, corners, modes).items():
        if not os.path.isfile(path):
            failed.append(f"missing {path}")
        elif os.path.getsize(path) == 0:
            failed.append(f"empty {path}")
        elif not test(path):
            failed.append(f"malformed {path}")
        else:
            say(f"found {path} ({os.path.getsize(path):,} bytes)")
    for message in failed:
        say(f"FAIL {message}")
    if failed:
        sys.exit(1)

    # Compare clock-to-output between the slow and fast corners
    # The fast view gets the slow corner's clock-to-output when both corners
    # are loaded in the session that writes it.
    try:
        unit, slow = clock_to_output(os.path.join(options.views, f"{options.name}_{options.slow}.lib"), options.clock)
        _, fast = clock_to_output(os.path.join(options.views, f"{options.name}_{options.fast}.lib"), options.clock)
    except (OSError, ValueError, IndexError) as error:
        say(f"FAIL Liberty not read: {error}")
        sys.exit(1)
    if not slow or set(slow) != set(fast):
        say(f"FAIL {len(slow)} {options.slow} and {len(fast)} {options.fast} clock-to-output arcs from {options.clock}, which must be equal and more than none")
        sys.exit(1)
    ratios = sorted((fast[key] / slow[key], key) for key in slow)
    worst, (pin, edge) = ratios[-1]
    say(f"{len(slow)} clock-to-output arcs from {options.clock}: {options.fast}/{options.slow} from {ratios[0][0]:.3f} to {worst:.3f}, "
        f"highest at {pin} {edge} ({fast[(pin, edge)]:g} against {slow[(pin, edge)]:g}, unit {unit})")
    not_faster = [key for ratio, key in ratios if ratio >= 1.0]
    if not_faster:
        say(f"FAIL {len(not_faster)} arcs are no faster at {options.fast} than at {options.slow}, first {not_faster[0][0]} {not_faster[0][1]}")
        sys.exit(1)

    # Load the views in fresh sessions
    environment = dict(os.environ, CHECK_VIEWS_DIR=options.views, CHECK_VIEWS_NAME=options.name,
                       CHECK_VIEWS_CORNERS=" ".join(corners), CHECK_VIEWS_MODES=" ".join(modes))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    for step in ("abstract", "netlist", "physical"):
        say(f"loading {step}")
        environment["CHECK_VIEWS_STEP"] = step
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(options.threads), script],
                                 env=environment, capture_output=True, text=True, timeout=options.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            say(f"FAIL {step} did not run: {error}")
            sys.exit(1)
        lines = (run.stdout + run.stderr).splitlines()
        for line in lines:
            if line.startswith("check_views:") or "ERROR" in line:
                print(line, flush=True)
        if run.returncode != 0 or f"check_views: {step} loaded" not in lines:
            say(f"FAIL {step} did not load (exit {run.returncode})")
            sys.exit(1)
    say("every view passed")


main()
