#!/usr/bin/env bash
# Output chain out of context: synthesis, then place and route at 110 MHz
set -euo pipefail
cd "$(dirname "$0")"
mkdir -p ../../build/out/ooc/output_chain
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources="../../rtl/ifagg_pkg.sv ../../rtl/ifagg_tables_pkg.sv ../../rtl/pc/pc_pkg.sv ../../rtl/out/out_pkg.sv ../../rtl/fb/fb_multiplier.sv ../../rtl/pc/halfband_odd.sv ../../rtl/out/output_chain.sv"
yosys -q -l ../../build/out/ooc/output_chain/yosys.log \
  -p "read_slang --empty-blackboxes $cells $sources --top output_chain; script output_chain.ys"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 110 --seed "${SEED:-1}" --json ../../build/out/ooc/output_chain/output_chain.json --report ../../build/out/ooc/output_chain/report.json -l ../../build/out/ooc/output_chain/nextpnr.log
