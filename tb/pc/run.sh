#!/bin/sh
# Peak cancellation developer testbenches
set -e
cd "$(dirname "$0")/../.."
out=build/pc
mkdir -p $out

python3 tb/pc/pc_vectors.py --out $out/vectors

rtl="rtl/ifagg_pkg.sv rtl/ifagg_tables_pkg.sv rtl/pc/pc_pkg.sv rtl/fb/fb_multiplier.sv rtl/pc/halfband_odd.sv
     rtl/pc/pc_generator.sv rtl/pc/pc_stage.sv rtl/pc/pulse_builder.sv"

status=0
for bench in tb_pc_stage tb_pulse_builder; do
    echo "building $bench"
    verilator --binary --timing -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 3 \
        --top-module $bench --Mdir $out/$bench -o $bench $rtl tb/pc/$bench.sv > $out/$bench.build.log 2>&1 \
        || { echo "$bench: build failed, see $out/$bench.build.log"; exit 1; }
    echo "running $bench"
    $out/$bench/$bench +vectors=$out/vectors | tee $out/$bench.log
    grep -Eq "^[0-9]+ passed, 0 failed$" $out/$bench.log || status=1
done
exit $status
