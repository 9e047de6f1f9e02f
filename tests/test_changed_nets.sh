#!/bin/bash
# Nets to route again after repairs on a routed database
#
# The stock flow routes its small example block (gcd on the asap7 platform)
# in a scratch folder. tests/cases/changed_nets.tcl then removes a buffer
# and swaps the inputs of a gate on the routed database, takes the wires
# off the nets that flow/changed_nets.tcl names, and routes in detail. With
# the flow's rule the route must end; with the nets of changed cells alone
# the router must stop with a connectivity break, which shows that the test
# sees the fault.

set -u
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
build=${DTS_BUILD:-build/dts}
scratch=$build/tests/changed_nets
threads=2
mkdir -p "$scratch"
failures=0

# Route the example block
database=$scratch/results/asap7/gcd/base/5_2_route.odb
if [ ! -f "$database" ]; then
  echo "Routing the stock flow's gcd in $scratch"
  if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -f "$FLOW_HOME/Makefile" \
      DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" \
      WORK_HOME="$scratch" NUM_CORES=$threads route > "$scratch/flow.log" 2>&1; then
    echo "FAIL the stock flow did not route gcd (log $scratch/flow.log)"
    tail -5 "$scratch/flow.log"
    exit 1
  fi
fi
if [ ! -f "$database" ]; then
  echo "FAIL no routed database $database"
  exit 1
fi

# Run the case and expect the outcome
expect() {
  local label=$1 pins=$2 outcome=$3 message=$4
  echo "Test: $label"
  CHANGED_DB=$database CHANGED_PINS=$pins timeout 900 \
    openroad -no_init -no_splash -exit -threads $threads tests/cases/changed_nets.tcl \
    > "$scratch/$label.log" 2>&1
  local status=$?
  for line in "Removed buffer" "Swapped the inputs"; do
    if ! grep -q "^$line" "$scratch/$label.log"; then
      echo "  FAIL the case did not make its edit ('$line')"
      tail -3 "$scratch/$label.log"
      failures=$((failures + 1))
      return
    fi
  done
  if [ "$outcome" = pass ] && [ $status -ne 0 ]; then
    echo "  FAIL the route stopped (status $status)"
    grep -E 'ERROR|Error' "$scratch/$label.log" | head -5
    failures=$((failures + 1))
  elif [ "$outcome" = fail ] && [ $status -eq 0 ]; then
    echo "  FAIL the route ended, though the changed nets kept their wires"
    failures=$((failures + 1))
  elif ! grep -q -- "$message" "$scratch/$label.log"; then
    echo "  FAIL the case stopped without '$message'"
    tail -3 "$scratch/$label.log"
    failures=$((failures + 1))
  else
    echo "  pass: $(grep -m1 -- "Changed against" "$scratch/$label.log")"
    echo "        $(grep -m1 -- "$message" "$scratch/$label.log")"
  fi
}

expect pins_compared 1 pass "Detailed route of the changed nets ended"
expect cells_only 0 fail "checkConnectivity break"

if [ $failures -ne 0 ]; then
  echo "test_changed_nets: $failures failures"
  exit 1
fi
echo "test_changed_nets: pass"
