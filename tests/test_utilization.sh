#!/bin/bash
# Utilization check on good and bad inputs

set -u
build=${DTS_BUILD:-build/dts}
floorplan=$build/2_floorplan.odb
scratch=build/owncheck/tests/utilization
mkdir -p "$scratch"
failures=0

# Take the floorplan and the latest later database
later=""
for stage in 6_final 5_route 4_cts 3_place 3_scan 3_global_place; do
  if [ -f "$build/$stage.odb" ]; then
    later=$build/$stage.odb
    break
  fi
done
if [ ! -f "$floorplan" ] || [ -z "$later" ]; then
  echo "FAIL need $floorplan and a later database under $build"
  exit 1
fi
echo "Testing utilization.py on $floorplan and $later"

openroad_python() {
  openroad -no_init -no_splash -exit -threads 4 -python "$@"
}

# Run the check and expect the outcome
expect() {
  local label=$1 outcome=$2 message=$3
  shift 3
  echo "Test: $label"
  openroad_python scripts/utilization.py "$@" > "$scratch/$label.log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -ne 0 ]; then
    echo "  FAIL the check failed on a good input"
    grep -E 'MISS|ERROR' "$scratch/$label.log"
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

# Write a floorplan with a small core and a later database with a wider die
# The small floorplan keeps the stage prefix, so it is judged against the starting target.
openroad_python /dev/stdin "$floorplan" "$later" "$scratch" > "$scratch/make_bad.log" 2>&1 <<'EOF'
import sys

import odb

floorplan, later, scratch = sys.argv[1:4]

# Shrink the core by a tenth in each direction
database = odb.dbDatabase.create()
odb.read_db(database, floorplan)
block = database.getChip().getBlock()
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + core.dx() * 9 // 10, core.yMin() + core.dy() * 9 // 10))
odb.write_db(database, f"{scratch}/2_small_core.odb")
print(f"Wrote {scratch}/2_small_core.odb")

# Widen the die by one micron
database = odb.dbDatabase.create()
odb.read_db(database, later)
block = database.getChip().getBlock()
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + block.getDbUnitsPerMicron(), die.yMax()))
odb.write_db(database, f"{scratch}/wide_die.odb")
print(f"Wrote {scratch}/wide_die.odb")
EOF
if [ ! -f "$scratch/2_small_core.odb" ] || [ ! -f "$scratch/wide_die.odb" ]; then
  echo "FAIL could not write the bad inputs"
  tail -5 "$scratch/make_bad.log"
  exit 1
fi

# Refuse a missing database
expect missing fail "no database" "$scratch/none.odb"

# Catch a floorplan whose core is too small
expect small_core fail "MISS utilization" "$scratch/2_small_core.odb"

# Catch a later database whose die has changed
expect wide_die fail "MISS the die" "$scratch/wide_die.odb" --floorplan "$floorplan"

# Pass the databases as built
expect floorplan pass "UTILIZATION PASS" "$floorplan"
expect later pass "UTILIZATION PASS" "$later" --floorplan "$floorplan"

if [ $failures -ne 0 ]; then
  echo "$failures utilization tests failed"
  exit 1
fi
echo "Utilization tests passed"
