#!/usr/bin/env bash
# Timebase out of context: clk_ts at 330 MHz, clk_dac at 165 MHz, clk_dp at 110 MHz
set -euo pipefail
cd "$(dirname "$0")"
out=../../build/out/ooc/timebase
mkdir -p $out
yosys -q -l $out/yosys.log timebase.ys

# place and route the seeds of SEEDS side by side, one core each
pids=()
for seed in ${SEEDS:-${SEED:-1}}; do
  echo "timebase seed $seed: log $out/nextpnr-$seed.log"
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --pre-pack timebase.py --seed $seed --json $out/timebase.json --report $out/report-$seed.json -l $out/nextpnr-$seed.log -q &
  pids+=($!)
done

# report every seed, and fail when one of them fails
status=0
for pid in "${pids[@]}"; do
  wait $pid || status=1
done
for seed in ${SEEDS:-${SEED:-1}}; do
  echo "timebase seed $seed:"
  grep "Max frequency for clock" $out/nextpnr-$seed.log | tail -n 3 || echo "  no frequency in the log"
done
exit $status
