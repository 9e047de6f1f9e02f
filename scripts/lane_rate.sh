#!/usr/bin/env bash
# Payload rate at another lane count
# Builds the bench on a copy of the RTL with LANES set to the given value and
# prints the workload and unaligned figures for each seed. Usage:
#   scripts/lane_rate.sh LANES [SEED ...]
set -euo pipefail
cd "$(dirname "$0")/.."

lanes=${1:?lane count}
shift
seeds=("${@:-1}")
work=build/lane_rate/lanes_$lanes

# copy the sources with the lane count changed
echo "lane_rate: building the bench at LANES = $lanes in $work"
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb tests "$work/"
sed -i "s/parameter int LANES = 4/parameter int LANES = $lanes/" "$work/rtl/dts.sv"
grep -q "parameter int LANES = $lanes" "$work/rtl/dts.sv" || { echo "lane_rate: LANES not found in rtl/dts.sv"; exit 1; }

# the clock gate cell, as the kit's behaviour
cat > "$work/cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELLS

files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
(cd "$work" && verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module dts_tb -o bench -Irtl -Itb \
  cells.sv rtl/sram_models/*.sv $files > build.log 2>&1) || { echo "lane_rate: build failed, see $work/build.log"; exit 1; }

# run the two rate tests
status=0
for seed in "${seeds[@]}"; do
  for test in workload unaligned; do
    log="$work/$test.seed_$seed.log"
    (cd "$work" && ./obj_dir/bench +verilator+seed+$seed +test=$test +lanes=$lanes +period_ns=1.25 > "$(basename "$log")" 2>&1) || true
    figure=$(grep -E "^FIGURE (payload|unaligned)_rate_pct " "$log" | awk '{print $3}')
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
    [ "$verdict" = "BENCH PASS" ] || status=1
    echo "lane_rate: LANES $lanes seed $seed $test ${figure:-none} (${verdict:-no verdict})"
  done
done
exit $status
