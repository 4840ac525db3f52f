#!/usr/bin/env bash
# Peak cancellation stage and pulse builder out of context, placed and routed at 110 MHz
set -euo pipefail
cd "$(dirname "$0")"
seed=${SEED:-1}
out=../../build/pc/ooc
mkdir -p $out/pc_stage $out/pulse_builder

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
packages="../../rtl/ifagg_pkg.sv ../../rtl/ifagg_tables_pkg.sv ../../rtl/pc/pc_pkg.sv ../../rtl/fb/fb_multiplier.sv"
yosys -q -l $out/pc_stage/yosys.log -p "read_slang --empty-blackboxes $cells $packages ../../rtl/pc/halfband_odd.sv ../../rtl/pc/pc_generator.sv ../../rtl/pc/pc_stage.sv --top pc_stage; script pc_stage.ys"
yosys -q -l $out/pulse_builder/yosys.log -p "read_slang --empty-blackboxes $cells $packages ../../rtl/pc/pulse_builder.sv --top pulse_builder; synth_ecp5 -top pulse_builder -nowidelut -json $out/pulse_builder/pulse_builder.json; tee -o $out/pulse_builder/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 110 --seed $seed --json $out/pc_stage/pc_stage.json --report $out/pc_stage/report-$seed.json -l $out/pc_stage/nextpnr-$seed.log
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 110 --seed $seed --json $out/pulse_builder/pulse_builder.json --report $out/pulse_builder/report-$seed.json -l $out/pulse_builder/nextpnr-$seed.log
