#!/bin/sh
# Filterbank out-of-context synthesis, placement and routing
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/fb/ooc

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources="rtl/ifagg_pkg.sv rtl/ifagg_tables_pkg.sv $(echo rtl/fb/*.sv)"
echo "synthesis: yosys, log build/fb/ooc/yosys.log"
yosys -q -l build/fb/ooc/yosys.log \
  -p "read_slang --empty-blackboxes $cells $sources --top filterbank; script flow/ooc/filterbank.ys"

# Check that no constant product became a multiplier block: 28 twiddle and 42 polyphase
multipliers=$(awk '$2 == "MULT18X18D" {print $1}' build/fb/ooc/stat.txt | tail -1)
echo "multipliers: ${multipliers:-none}"
if [ "$multipliers" != 70 ]; then
  echo "error: expected 70 MULT18X18D after synthesis" >&2
  exit 1
fi

# the multipliers and block RAMs take their sites of the image floorplan (flow/floorplan.py)
echo "place and route: nextpnr-ecp5 seed ${SEED:-1}, log build/fb/ooc/nextpnr.log"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --pre-place flow/ooc/filterbank_place.py \
  --freq 110 --seed "${SEED:-1}" --json build/fb/ooc/filterbank.json \
  --report build/fb/ooc/report.json --log build/fb/ooc/nextpnr.log --quiet
grep "Max frequency" build/fb/ooc/nextpnr.log | tail -1
