#!/bin/sh
# Bank swap against a builder write in pc_stage
set -e
cd "$(dirname "$0")/../.."
out=build/pc_swap
mkdir -p $out

rtl="rtl/ifagg_pkg.sv rtl/ifagg_tables_pkg.sv rtl/pc/pc_pkg.sv rtl/fb/fb_multiplier.sv rtl/pc/halfband_odd.sv
     rtl/pc/pc_generator.sv rtl/pc/pc_stage.sv"

echo "building tb_swap_write"
verilator --binary --timing -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 3 --top-module tb_swap_write \
  --Mdir $out/obj -o tb_swap_write $rtl tb/pc/tb_swap_write.sv > $out/build.log 2>&1 \
  || { echo "error: build failed, see $out/build.log"; exit 1; }

# a swap a cycle after the last write: every tap in the bank the swap puts in force
echo "running a swap one cycle after the last write"
$out/obj/tb_swap_write +offset=1 > $out/offset1.log 2>&1 || true
cat $out/offset1.log
grep -q "^0 taps outside the bank in force" $out/offset1.log \
  || { echo "FAIL: a tap missed the bank in force"; exit 1; }

# a swap in the last write's cycle: the assertion must stop the run
echo "running a swap in the cycle of the last write"
$out/obj/tb_swap_write +offset=0 > $out/offset0.log 2>&1 || true
grep -q "bank swap in the cycle of a builder write" $out/offset0.log \
  || { cat $out/offset0.log; echo "FAIL: the assertion did not fire"; exit 1; }
echo "pass: the assertion stops a swap in the cycle of a builder write"
