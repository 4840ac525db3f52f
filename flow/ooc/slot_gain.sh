#!/usr/bin/env bash
# Slot gain out of context: synthesis, place and route at 110 MHz, controller operand sources
set -euo pipefail
cd "$(dirname "$0")"
mkdir -p ../../build/gain/ooc
rm -f ../../build/gain/ooc/*
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources="../../rtl/ifagg_pkg.sv ../../rtl/fb/fb_multiplier.sv $(echo ../../rtl/gain/*.sv)"
yosys -q -l ../../build/gain/ooc/yosys.log \
  -p "read_slang --empty-blackboxes $cells $sources --top slot_gain; script slot_gain.ys"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 110 --seed "${SEED:-1}" --json ../../build/gain/ooc/slot_gain.json --report ../../build/gain/ooc/report.json -l ../../build/gain/ooc/nextpnr.log
python3 ../../tb/gain/operand_sources.py ../../build/gain/ooc/slot_gain.json
