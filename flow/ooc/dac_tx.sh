#!/usr/bin/env bash
# DAC FIFO and transmitter out of context: clk_dac at 165 MHz, clk_dp at 110 MHz
set -euo pipefail
cd "$(dirname "$0")"
mkdir -p ../../build/out/ooc/dac_tx
yosys -q -l ../../build/out/ooc/dac_tx/yosys.log dac_tx.ys
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --pre-pack dac_tx.py --seed "${SEED:-1}" --json ../../build/out/ooc/dac_tx/dac_tx.json --report ../../build/out/ooc/dac_tx/report.json -l ../../build/out/ooc/dac_tx/nextpnr.log
