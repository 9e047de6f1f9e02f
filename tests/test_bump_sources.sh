#!/bin/bash
# Bump feed points on good and bad grids

set -u
build=${DTS_BUILD:-build/dts}
grid=$build/2_power.odb
scratch=$build/tests/bump_sources
mkdir -p "$scratch"
failures=0

if [ ! -f "$grid" ]; then
  echo "FAIL need $grid"
  exit 1
fi
echo "Testing bump_sources.py on $grid"

# Run the script and expect the outcome
expect() {
  local label=$1 outcome=$2 message=$3 database=$4
  echo "Test: $label"
  openroad -no_init -no_splash -exit -python scripts/bump_sources.py "$database" \
    > "$scratch/$label.toml" 2> "$scratch/$label.log"
  local status=$?
  cat "$scratch/$label.toml" >> "$scratch/$label.log"
  if [ "$outcome" = pass ] && [ $status -ne 0 ]; then
    echo "  FAIL the script failed on a good grid"
    grep ERROR "$scratch/$label.log"
    failures=$((failures + 1))
  elif [ "$outcome" = fail ] && [ $status -eq 0 ]; then
    echo "  FAIL the script passed"
    failures=$((failures + 1))
  elif ! grep -q -- "$message" "$scratch/$label.log"; then
    echo "  FAIL the script stopped without '$message'"
    tail -3 "$scratch/$label.log"
    failures=$((failures + 1))
  else
    echo "  pass: $(grep -m1 -- "$message" "$scratch/$label.log")"
  fi
}

# Alter a copy of the grid
alter() {
  local change=$1 target=$2
  openroad -no_init -no_splash -exit -python /dev/stdin "$grid" "$target" "$change" \
    > "$scratch/alter_$change.log" 2>&1 <<'EOF'
import sys

import odb

source, target, change = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
if change == "shift":
    step = int(5.4 * units)
    moved = 0
    for swire in block.findNet("VSS").getSWires():
        boxes = [box for box in swire.getWires()
                 if not box.isVia() and box.getTechLayer().getName() == "M9"]
        for box in boxes:
            odb.dbSBox_create(swire, box.getTechLayer(), box.xMin() + step, box.yMin(),
                              box.xMax() + step, box.yMax(), box.getWireShapeType())
            odb.dbSBox_destroy(box)
            moved += 1
    print(f"Moved {moved} VSS M9 straps 5.4 um east")
else:
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() - int(30 * units)))
    print("Took 30 um off the top of the die")
odb.write_db(database, target)
EOF
  grep -h -E '^(Moved|Took)' "$scratch/alter_$change.log" | sed 's/^/  /'
}

# The committed grid, against the committed sources
expect grid pass "VSS: 42 bumps" "$grid"
extract() {
  sed -n '/^sources\.VDD = \[/,/^\]/p; /^sources\.VSS = \[/,/^\]/p' "$1"
}
echo "Test: sources in signoff/dts_common.toml"
if diff -q <(extract "$scratch/grid.toml") <(extract signoff/dts_common.toml) > /dev/null; then
  echo "  pass: the committed sources follow the grid"
else
  echo "  FAIL the committed sources differ from the script's; regenerate them"
  failures=$((failures + 1))
fi

# VSS straps off the array
alter shift "$scratch/shifted.odb"
expect shifted_straps fail "ERROR no VSS M9 strap under the bump" "$scratch/shifted.odb"

# A die too short for the rows
alter shrink "$scratch/short.odb"
expect short_die fail "leaves the die" "$scratch/short.odb"

if [ $failures -ne 0 ]; then
  echo "$failures bump source tests failed"
  exit 1
fi
echo "Bump source tests passed"
