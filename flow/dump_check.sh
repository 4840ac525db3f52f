#!/bin/sh
# Placement dump on a small routed case
set -e
cd "$(dirname "$0")/.."
out=build/dump_check
rm -rf $out
mkdir -p $out

echo "synthesis of tests/cases/timing_small"
yosys -q -l $out/yosys.log -p "read_verilog tests/cases/timing_small/timing_small.v; synth_ecp5 -json $out/small.json"

# the case misses its clock on purpose, so the timing result is not read here
echo "placement with flow/placement_dump.py before routing"
PLACEMENT_DUMP=$out/placed nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $out/small.json \
  --lpf tests/cases/timing_small/timing_small.lpf --placer static --router router2 \
  --pre-route flow/placement_dump.py --timing-allow-fail > $out/nextpnr.log 2>&1 \
  || { tail -5 $out/nextpnr.log; echo "error: nextpnr failed, see $out/nextpnr.log"; exit 1; }
grep -q "placement dump written" $out/nextpnr.log || { echo "error: no dump in the log"; exit 1; }

echo "reading the dump over the whole die"
python3 scripts/box_load.py $out/placed 0 0 125 94 --top 5
