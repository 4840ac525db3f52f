#!/bin/sh
# Manual gain commit held over a link loss
set -e
cd "$(dirname "$0")/../.."
out=build/gain/commit_loss
mkdir -p $out

rtl="rtl/ifagg_pkg.sv rtl/fb/fb_multiplier.sv rtl/gain/power_detector.sv rtl/gain/gain_lane.sv
     rtl/gain/gain_unit.sv rtl/gain/gain_feedback.sv rtl/gain/gain_controller.sv
     rtl/gain/slot_gain.sv"

echo "building tb_commit_loss"
verilator --binary --timing -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 3 --top-module tb_commit_loss \
  --Mdir $out/obj -o tb_commit_loss $rtl tb/gain/tb_commit_loss.sv > $out/build.log 2>&1 \
  || { echo "error: build failed, see $out/build.log"; exit 1; }

# commit_event 1, 2 and 3 cycles after gain_commit, the next build's writes at once
for restart in 1 2 3; do
  echo "running with the restart $restart cycles after the commit"
  $out/obj/tb_commit_loss +restart=$restart +verilator+error+limit+100 > $out/restart$restart.log 2>&1 || true
  grep "passed," $out/restart$restart.log || true
  grep -q "^[0-9]* passed, 0 failed" $out/restart$restart.log \
    || { echo "FAIL: staged gains lost with the restart $restart cycles after the commit"; exit 1; }
done
echo "pass"
