#!/bin/bash
# SLVT share check on good and bad inputs

set -u
build=${DTS_BUILD:-build/dts}
scratch=build/owncheck/tests/slvt_share
mkdir -p "$scratch"
failures=0

# Take the latest database
database=${SLVT_DATABASE:-}
if [ -z "$database" ]; then
  for stage in 6_final 5_route 4_cts 3_place 3_scan 3_global_place 2_floorplan; do
    if [ -f "$build/$stage.odb" ]; then
      database=$build/$stage.odb
      break
    fi
  done
fi
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "FAIL no database under $build"
  exit 1
fi
echo "Testing slvt_share.py on $database"

openroad_python() {
  openroad -no_init -no_splash -exit -threads 4 -python "$@"
}

# Run the check and expect the outcome
expect() {
  local label=$1 outcome=$2 message=$3
  shift 3
  echo "Test: $label"
  openroad_python scripts/slvt_share.py "$@" > "$scratch/$label.log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -ne 0 ]; then
    echo "  FAIL the check failed on a good input"
    tail -3 "$scratch/$label.log"
    failures=$((failures + 1))
  elif [ "$outcome" = fail ] && [ $status -eq 0 ]; then
    echo "  FAIL the check passed"
    failures=$((failures + 1))
  elif ! grep -q -- "$message" "$scratch/$label.log"; then
    echo "  FAIL the check stopped without '$message'"
    tail -3 "$scratch/$label.log"
    failures=$((failures + 1))
  else
    echo "  pass: $(grep -m1 -- "$message" "$scratch/$label.log")"
  fi
}

# Swap cells to SLVT until they are 35% of the logic
openroad_python /dev/stdin "$database" "$scratch/slvt_heavy.odb" > "$scratch/make_heavy.log" 2>&1 <<'EOF'
import re
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
cells = [inst for inst in block.getInsts() if re.search(r"_ASAP7_75t_(R|L|SL)$", inst.getMaster().getName())
         and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
wanted = int(0.35 * len(cells)) - sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
swapped = 0
for inst in cells:
    if swapped >= wanted:
        break
    name = inst.getMaster().getName()
    if name.endswith("_SL"):
        continue
    twin = database.findMaster(re.sub(r"_(R|L)$", "_SL", name))
    if twin and inst.swapMaster(twin):
        swapped += 1
odb.write_db(database, target)
print(f"Swapped {swapped} cells to SLVT in {target}")
EOF
grep -h '^Swapped' "$scratch/make_heavy.log" | sed 's/^/  /'

# Refuse a missing database
expect missing fail "no database" "$scratch/none.odb"

# Fail against a limit of 0
expect zero_limit fail "SLVT SHARE FAIL" "$database" --limit 0

# Catch too many SLVT cells
expect heavy fail "SLVT SHARE FAIL" "$scratch/slvt_heavy.odb"

# Pass the database as built
expect good pass "SLVT SHARE PASS" "$database"

if [ $failures -ne 0 ]; then
  echo "$failures SLVT share tests failed"
  exit 1
fi
echo "SLVT share tests passed"
