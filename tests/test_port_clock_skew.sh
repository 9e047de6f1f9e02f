#!/bin/bash
# Port clock skew check on good and bad inputs

set -u
build=${DTS_BUILD:-build/dts}
scratch=build/owncheck/tests/port_clock_skew
mkdir -p "$scratch"
failures=0

# Take the latest placed database
database=${SKEW_DATABASE:-}
if [ -z "$database" ]; then
  for stage in 6_final 5_route 4_cts 3_place 3_scan; do
    if [ -f "$build/$stage.odb" ]; then
      database=$build/$stage.odb
      break
    fi
  done
fi
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "FAIL no placed database under $build"
  exit 1
fi
echo "Testing port_clock_skew.tcl on $database"

# Run the check and expect the outcome
expect() {
  local label=$1 outcome=$2 message=$3 input=$4
  echo "Test: $label"
  SKEW_DATABASE=$input SKEW_OUT=$scratch/$label DTS_BUILD=$build \
    openroad -no_init -no_splash -exit -threads 4 scripts/port_clock_skew.tcl > "$scratch/$label.log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -ne 0 ]; then
    echo "  FAIL the check failed on a good input"
    grep -E 'MISS|ERROR|Error' "$scratch/$label.log" | head -5
    failures=$((failures + 1))
  elif [ "$outcome" = fail ] && [ $status -eq 0 ]; then
    echo "  FAIL the check passed"
    failures=$((failures + 1))
  elif ! grep -q -- "$message" "$scratch/$label.log"; then
    echo "  FAIL the check stopped without '$message'"
    tail -3 "$scratch/$label.log"
    failures=$((failures + 1))
  else
    echo "  pass: $(grep -m1 -- "$message" "$scratch/$label.log" | sed 's/^ *//')"
  fi
}

# Hang the cmd_ready register on the clock port
# The copy is named as a database after the clock tree, so its clocks are propagated. Without a tree,
# every register already hangs on one unbuffered net; with one, the moved register is clocked early.
openroad -no_init -no_splash -exit -threads 4 -python /dev/stdin "$database" "$scratch/4_cts.odb" > "$scratch/make_bad.log" 2>&1 <<'EOF'
import re
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
register = next(inst for inst in block.getInsts() if re.search(r"cmd_ready\$", inst.getName()))
register.findITerm("CLK").connect(block.findBTerm("clk").getNet())
odb.write_db(database, target)
print(f"Moved {register.getName()} onto net {block.findBTerm('clk').getNet().getName()} in {target}")
EOF
if [ ! -f "$scratch/4_cts.odb" ]; then
  echo "FAIL could not write the bad input"
  tail -5 "$scratch/make_bad.log"
  exit 1
fi

# Refuse a missing database
expect missing fail "no database" "$scratch/none.odb"

# Refuse a final database without its extracted parasitics
mkdir -p "$scratch/no_spef"
cp "$database" "$scratch/no_spef/6_final.odb"
expect no_spef fail "no extracted parasitics" "$scratch/no_spef/6_final.odb"

# Catch a register off the clock tree
expect off_tree fail "PORT CLOCK SKEW FAIL" "$scratch/4_cts.odb"

# Pass the database as built
expect good pass "PORT CLOCK SKEW PASS" "$database"

if [ $failures -ne 0 ]; then
  echo "$failures port clock skew tests failed"
  exit 1
fi
echo "Port clock skew tests passed"
