#!/bin/sh
# Filterbank developer testbench: model vectors, build, run
set -e
cd "$(dirname "$0")/../.."
out=build/fb/tb
mkdir -p $out

echo "vectors: model/dsp.py, seed ${SEED:-1}, into $out/vectors"
python3 tb/fb/gen_vectors.py $out/vectors --seed "${SEED:-1}"

sources="rtl/ifagg_pkg.sv rtl/ifagg_tables_pkg.sv $(echo rtl/fb/*.sv) tb/fb/tb_filterbank.sv"
if [ "${SIM:-verilator}" = icarus ]; then
  echo "build: iverilog"
  iverilog -g2012 -o $out/tb_filterbank.vvp -I rtl $sources 2> $out/build.log \
    || { cat $out/build.log; exit 1; }
  run="vvp -n $out/tb_filterbank.vvp"
else
  echo "build: verilator, log $out/build.log"
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps -Mdir $out/obj -Irtl \
    $sources --top-module tb_filterbank -o tb_filterbank > $out/build.log 2>&1 \
    || { tail -30 $out/build.log; exit 1; }
  run=$out/obj/tb_filterbank
fi

echo "run"
$run +segments=$out/vectors/segments.txt | tee $out/sim.log
grep -q "^[0-9][0-9]* passed, 0 failed$" $out/sim.log
