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

# Place and route each seed side by side from the one synthesis; the multipliers and block
# RAMs take their sites of the image floorplan (flow/floorplan.py)
seeds=${SEEDS:-1 2}
for seed in $seeds; do
  out=build/fb/ooc/seed$seed
  mkdir -p $out
  echo "place and route: nextpnr-ecp5 seed $seed, log $out/nextpnr.log, floorplan binding $out/floorplan.txt"
  rm -f $out/status $out/nextpnr.log $out/routed.json $out/report.json
  ( status=0
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
      --pre-place flow/ooc/filterbank_place.py \
      --freq 110 --seed "$seed" --json build/fb/ooc/filterbank.json --write $out/routed.json \
      --report $out/report.json --log $out/nextpnr.log --quiet > $out/floorplan.txt 2>&1 \
      || status=$?
    echo $status > $out/status ) &
done
wait

# Report every seed, and fail if any seed failed or left no frequency line
failed=0
for seed in $seeds; do
  out=build/fb/ooc/seed$seed
  line=$(grep "Max frequency for clock 'clk_dp'" $out/nextpnr.log 2>/dev/null | tail -1)
  status=$(cat $out/status 2>/dev/null || echo none)
  echo "seed $seed: ${line:-no frequency line}, exit $status"
  if [ "$status" != 0 ] || [ -z "$line" ]; then
    failed=$((failed + 1))
  fi
done

# Count the frame assembler's cells in the first seed's packed netlist
first=$(echo $seeds | cut -d' ' -f1)
if [ -f build/fb/ooc/seed$first/routed.json ]; then
  python3 scripts/unit_resources.py build/fb/ooc/seed$first/routed.json
fi
if [ $failed != 0 ]; then
  echo "error: $failed of $(echo $seeds | wc -w) seeds failed" >&2
  exit 1
fi
