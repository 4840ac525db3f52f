#!/usr/bin/env bash
# Link receive side out of context: clk_link at 165 MHz, clk_dp at 110 MHz
set -euo pipefail
cd "$(dirname "$0")"
mkdir -p ../../build/link/ooc

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources="../../rtl/ifagg_pkg.sv ../../rtl/ctl/cdc.sv ../../rtl/link/link_pkg.sv ../../rtl/link/lane_aligner.sv ../../rtl/link/hold_ram.sv ../../rtl/link/frame_hold.sv ../../rtl/link/link_rx.sv ../../rtl/link/slot_fifo.sv ../../rtl/link/link_monitor.sv link_rx.sv"
echo "synthesis: yosys, log build/link/ooc/yosys.log"
yosys -q -l ../../build/link/ooc/yosys.log -p "read_slang --empty-blackboxes $cells $sources --top link_receive; script link_rx.ys"

echo "place and route: nextpnr-ecp5 seed ${SEED:-1}, log build/link/ooc/nextpnr.log"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --pre-pack link_rx.py --seed "${SEED:-1}" --json ../../build/link/ooc/link_rx.json --report ../../build/link/ooc/report.json -l ../../build/link/ooc/nextpnr.log --quiet
grep "Max frequency" ../../build/link/ooc/nextpnr.log | tail -2
