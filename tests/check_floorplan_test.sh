#!/bin/bash
# Floorplan check on bad inputs

set -u
build=${DTS_BUILD:-build/dts}
placed=$build/3_scan.odb
scratch=$build/tests
mkdir -p "$scratch"
failures=0

# Run the check and expect a miss
expect_miss() {
  local label=$1 expected=$2
  shift 2
  echo "Test: $label"
  if openroad -no_init -no_splash -exit -python scripts/check_floorplan.py "$@" > "$scratch/$label.log" 2>&1; then
    echo "  FAIL the check passed"
    failures=$((failures + 1))
  elif grep -q "MISS.*$expected" "$scratch/$label.log"; then
    echo "  pass: $(grep -m1 "MISS.*$expected" "$scratch/$label.log" | sed 's/^ *//')"
  else
    echo "  FAIL the check stopped without the expected miss"
    tail -5 "$scratch/$label.log"
    failures=$((failures + 1))
  fi
}

# Signals routed above M7
cat flow/settings.tcl tests/cases/top_layer_m8.tcl > "$scratch/top_layer_m8.tcl"
expect_miss top_layer_m8 "top signal layer setting M8" --settings "$scratch/top_layer_m8.tcl" --placed "$placed"

# A receive bus pin on the wrong edge
openroad -no_init -no_splash -exit -python tests/cases/move_pin_north.py "$placed" "$scratch/moved_pin.odb" > "$scratch/move_pin.log" 2>&1
expect_miss moved_pin "pins on their planned sides" --placed "$scratch/moved_pin.odb"

# A cell of the scheduler in a bank gap
openroad -no_init -no_splash -exit -python tests/cases/move_cell.py "$placed" "$scratch/gap_cell.odb" > "$scratch/gap_move.log" 2>&1
expect_miss gap_cell "no cell between" --placed "$scratch/gap_cell.odb"

# Two context banks abutted
openroad -no_init -no_splash -exit -python tests/cases/move_bank.py "$placed" "$scratch/abutted_bank.odb" > "$scratch/move_bank.log" 2>&1
expect_miss abutted_bank "stands 0.000 um above" --placed "$scratch/abutted_bank.odb"

if [ $failures -ne 0 ]; then
  echo "$failures floorplan check tests failed"
  exit 1
fi
echo "Floorplan check tests passed"
