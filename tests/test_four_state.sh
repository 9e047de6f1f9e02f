#!/bin/bash
# Four-state reset check on good and bad inputs

set -u
build=${DTS_BUILD:-build/dts}
design=${FOUR_STATE_DESIGN:-$build/1_synth.v}
scratch=build/owncheck/tests/four_state
mkdir -p "$scratch"
failures=0
if [ ! -f "$design" ]; then
  echo "FAIL no design $design"
  exit 1
fi
echo "Testing four_state.py on $design"

# Run the check and expect the outcome
expect() {
  local label=$1 outcome=$2 message=$3
  shift 3
  echo "Test: $label"
  python3 scripts/four_state.py "$@" --work "$scratch/$label" > "$scratch/$label.log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -ne 0 ]; then
    echo "  FAIL the check failed on the design as built"
    grep -E 'FAIL|ERROR' "$scratch/$label.log" | sed 's/^/    /'
    failures=$((failures + 1))
  elif [ "$outcome" = fail ] && [ $status -eq 0 ]; then
    echo "  FAIL the check passed"
    failures=$((failures + 1))
  elif ! grep -E -q -- "$message" "$scratch/$label.log"; then
    echo "  FAIL the check stopped without '$message'"
    tail -5 "$scratch/$label.log"
    failures=$((failures + 1))
  else
    echo "  pass: $(grep -E -m1 -- "$message" "$scratch/$label.log" | sed 's/^ *//')"
  fi
}

# Take the design as a netlist
netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$scratch/design.v
  echo "read_db $design" > "$scratch/write_netlist.tcl"
  echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist" >> "$scratch/write_netlist.tcl"
  openroad -no_init -no_splash -exit -threads 4 "$scratch/write_netlist.tcl" > "$scratch/write_netlist.log" 2>&1
fi

# Remove the reset of the cmd_ready flop
# Its D input takes its own QN, so it keeps the unknown value that it starts with.
python3 - "$netlist" "$scratch/no_reset.v" <<'EOF'
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
found = re.search(r"\\(?:\S*/)?cmd_ready\$_\S+\s+\((.*?)\);", text, re.S)
if not found:
    sys.exit("found no cmd_ready flop")
block = found.group(0)
output = re.search(r"\.QN\((.*?)\)\s*[,)]", block, re.S)
data = re.search(r"\.D\((.*?)\)\s*[,)]", block, re.S)
if not output or not data:
    sys.exit("the cmd_ready flop has no D or QN connection")
changed = block.replace(f".D({data.group(1)})", f".D({output.group(1)})", 1)
with open(target, "w") as handle:
    handle.write(text.replace(block, changed, 1))
print(f"cmd_ready flop: D {data.group(1).strip()} replaced by its QN {output.group(1).strip()}")
EOF
if [ ! -f "$scratch/no_reset.v" ]; then
  echo "FAIL could not write the netlist without the reset"
  exit 1
fi

# Refuse a missing netlist
expect missing fail "no design" "$scratch/none.v"

# Catch the cmd_ready flop without its reset
expect no_reset fail "^cmd_ready .* FAIL" "$scratch/no_reset.v"

# Pass the design as built
expect good pass "FOUR STATE PASS" "$design"

if [ $failures -ne 0 ]; then
  echo "$failures four-state tests failed"
  exit 1
fi
echo "Four-state tests passed"
