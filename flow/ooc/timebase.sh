#!/usr/bin/env bash
# Timebase out of context: clk_ts at 330 MHz, clk_dac at 165 MHz, clk_dp at 110 MHz
set -euo pipefail
cd "$(dirname "$0")"
mkdir -p ../../build/out/ooc/timebase
yosys -q -l ../../build/out/ooc/timebase/yosys.log timebase.ys
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --pre-pack timebase.py --seed "${SEED:-1}" --json ../../build/out/ooc/timebase/timebase.json --report ../../build/out/ooc/timebase/report.json -l ../../build/out/ooc/timebase/nextpnr.log
