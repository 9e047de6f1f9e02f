#!/bin/bash
# Scan shift check on good and bad inputs

set -u
build=${DTS_BUILD:-build/dts}
scratch=build/owncheck/tests/scan_shift
mkdir -p "$scratch"
failures=0

# Take the latest database with chains
database=${SCAN_DATABASE:-}
if [ -z "$database" ]; then
  for stage in 6_final 5_route 4_cts 3_place 3_scan; do
    if [ -f "$build/$stage.odb" ]; then
      database=$build/$stage.odb
      break
    fi
  done
fi
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "FAIL no database with scan chains under $build"
  exit 1
fi
echo "Testing scan_shift.py on $database"

openroad_python() {
  openroad -no_init -no_splash -exit -threads 4 -python "$@"
}

# Run the check and expect the outcome
expect() {
  local label=$1 outcome=$2 message=$3
  shift 3
  echo "Test: $label"
  openroad_python scripts/scan_shift.py "$@" --work "$scratch/$label" > "$scratch/$label.log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -ne 0 ]; then
    echo "  FAIL the check failed on a good input"
    tail -5 "$scratch/$label.log"
    failures=$((failures + 1))
  elif [ "$outcome" = fail ] && [ $status -eq 0 ]; then
    echo "  FAIL the check passed"
    failures=$((failures + 1))
  elif ! grep -q -- "$message" "$scratch/$label.log"; then
    echo "  FAIL the check stopped without '$message'"
    tail -5 "$scratch/$label.log"
    failures=$((failures + 1))
  else
    echo "  pass: $(grep -m1 -- "$message" "$scratch/$label.log" | sed 's/^ *//')"
  fi
}

# Make a database and a netlist with one flop bypassed
# The flop after it takes its scan input from the flop before it, so the chain is one flop shorter.
openroad_python /dev/stdin "$database" "$scratch" > "$scratch/make_bad.log" 2>&1 <<'EOF'
import sys

import odb
import openroad

database, scratch = sys.argv[1:3]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database)
block = design.getBlock()


def scan_load(net):
    loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
    return loads[0].getInst() if len(loads) == 1 else None


for first in block.getInsts():
    if not first.getMaster().getName().startswith("SDFH"):
        continue
    middle = scan_load(first.findITerm("QN").getNet())
    last = middle and scan_load(middle.findITerm("QN").getNet())
    if last:
        break
else:
    sys.exit("found no three flops in a row on direct scan nets")
print(f"Bypassing {middle.getName()}: {last.getName()} now shifts from {first.getName()}")
last.findITerm("SI").connect(first.findITerm("QN").getNet())
design.evalTclString(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {scratch}/bypassed.v")

# Cut the chain there as well
last.findITerm("SI").disconnect()
odb.write_db(block.getDataBase(), f"{scratch}/cut.odb")
print(f"Wrote {scratch}/bypassed.v and {scratch}/cut.odb")
EOF
if [ ! -f "$scratch/bypassed.v" ] || [ ! -f "$scratch/cut.odb" ]; then
  echo "FAIL could not write the bad inputs"
  tail -5 "$scratch/make_bad.log"
  exit 1
fi
sed -n 's/^/  /; /Bypassing/p' "$scratch/make_bad.log"

# Refuse a missing database
expect missing fail "no database" "$scratch/none.odb"

# Catch a chain cut in the database
expect cut_chain fail "the chain is cut" "$scratch/cut.odb"

# Catch a netlist with one flop bypassed
expect bypassed_flop fail "it shifts in" "$database" --netlist "$scratch/bypassed.v"

# Pass the database as built
expect good pass "SCAN SHIFT PASS" "$database"

if [ $failures -ne 0 ]; then
  echo "$failures scan shift tests failed"
  exit 1
fi
echo "Scan shift tests passed"
