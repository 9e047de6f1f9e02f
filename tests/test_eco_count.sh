#!/bin/bash
# ECO instance count on good and bad inputs

set -u
scratch=build/owncheck/tests/eco_count
mkdir -p "$scratch"
failures=0

openroad_python() {
  openroad -no_init -no_splash -exit -threads 4 -python "$@"
}

# Build the database pairs
echo "Building database pairs in $scratch"
if ! openroad_python tests/cases/eco_count_pair.py "$scratch" > "$scratch/pair.log" 2>&1; then
  echo "FAIL the database pairs could not be built"
  tail -5 "$scratch/pair.log"
  exit 1
fi

# Run the count and expect the outcome
expect() {
  local label=$1 outcome=$2 message=$3
  shift 3
  echo "Test: $label"
  openroad_python scripts/eco_count.py "$@" > "$scratch/$label.log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -ne 0 ]; then
    echo "  FAIL the count failed on a good input"
    tail -3 "$scratch/$label.log"
    failures=$((failures + 1))
  elif [ "$outcome" = fail ] && [ $status -eq 0 ]; then
    echo "  FAIL the count passed on a bad input"
    failures=$((failures + 1))
  elif [ "$outcome" = fail ] && ! grep -q "$message" "$scratch/$label.log"; then
    echo "  FAIL the count failed without saying: $message"
    tail -3 "$scratch/$label.log"
    failures=$((failures + 1))
  else
    echo "  ok: $(grep -E '^(PASS|ERROR)' "$scratch/$label.log" | tail -1)"
  fi
}

expect small pass "" "$scratch/base.odb" "$scratch/small.odb"
expect limit pass "" "$scratch/base.odb" "$scratch/limit.odb"
expect over fail "301 instances, more than the limit of 300" "$scratch/base.odb" "$scratch/over.odb"
expect missing fail "no database" "$scratch/base.odb" "$scratch/absent.odb"

if [ $failures -ne 0 ]; then
  echo "test_eco_count: $failures failures"
  exit 1
fi
echo "test_eco_count: all tests passed"
