#!/usr/bin/env bash
# Output chain out of context: synthesis, then place and route at 110 MHz
set -euo pipefail
cd "$(dirname "$0")"
mkdir -p ../../build/out/ooc/output_chain
yosys -q -l ../../build/out/ooc/output_chain/yosys.log output_chain.ys
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 110 --seed "${SEED:-1}" --json ../../build/out/ooc/output_chain/output_chain.json --report ../../build/out/ooc/output_chain/report.json -l ../../build/out/ooc/output_chain/nextpnr.log
