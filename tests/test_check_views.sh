#!/bin/bash
# Hand-off view check on good and bad inputs

set -u
build=${DTS_BUILD:-build/dts}
views=${CHECK_VIEWS_DIR:-$build/views}
name=${VIEW_NAME:-dts}
scratch=build/owncheck/tests/check_views
mkdir -p "$scratch"
failures=0

if [ ! -f "$views/${name}_SS.lib" ]; then
  echo "FAIL no views under $views (make views)"
  exit 1
fi
echo "Testing check_views.py on $views"

# Link the good views into a case folder, then spoil one
make_case() {
  local label=$1
  rm -rf "$scratch/$label"
  mkdir -p "$scratch/$label"
  for file in "$views"/*.gds "$views"/*.lef "$views"/*.v "$views"/*.lib "$views"/*.spef "$views"/*.sdc; do
    ln -s "$(realpath "$file")" "$scratch/$label/$(basename "$file")"
  done
}

# Run the check and expect the outcome
expect() {
  local label=$1 outcome=$2 message=$3 folder=$4
  echo "Test: $label"
  python3 scripts/check_views.py --views "$folder" --name "$name" > "$scratch/$label.log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -ne 0 ]; then
    echo "  FAIL the check failed on good views"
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

# Leave out the fast Liberty
make_case missing
rm "$scratch/missing/${name}_FF.lib"
expect missing fail "FAIL missing .*${name}_FF.lib" "$scratch/missing"

# Empty the abstract
make_case empty
rm "$scratch/empty/$name.lef"
: > "$scratch/empty/$name.lef"
expect empty fail "FAIL empty .*$name.lef" "$scratch/empty"

# Cut the header off the typical parasitics
make_case malformed
rm "$scratch/malformed/${name}_TT.spef"
tail -n +20 "$views/${name}_TT.spef" | head -1000 > "$scratch/malformed/${name}_TT.spef"
expect malformed fail "FAIL malformed .*${name}_TT.spef" "$scratch/malformed"

# Give the fast corner the slow corner's model
make_case one_corner
ln -sf "$(realpath "$views/${name}_SS.lib")" "$scratch/one_corner/${name}_FF.lib"
expect one_corner fail "no faster at FF than at SS" "$scratch/one_corner"

# Pass the views as built, loading each in openroad
expect good pass "every view passed" "$views"

if [ $failures -ne 0 ]; then
  echo "$failures view check tests failed"
  exit 1
fi
echo "View check tests passed"
