#!/bin/sh
# Control register testbench
set -e
cd "$(dirname "$0")/../.."
out=build/tbtop/ctl
mkdir -p $out

sources="rtl/ifagg_pkg.sv rtl/ifagg_tables_pkg.sv rtl/ctl/cdc.sv rtl/ctl/spi_slave.sv
         rtl/ctl/regs.sv tb/top/spi_master.sv tb/ctl/tb_ctl.sv"

# build both slot counts, the image's and release 1's
for active in 52 48; do
  echo "building tb_ctl with $active active slots"
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_ctl \
      -GSLOTS_ACTIVE=$active --Mdir $out/obj$active -o tb_ctl $sources > $out/build$active.log 2>&1 \
      || { tail -20 $out/build$active.log; echo "tb_ctl: build failed, see $out/build$active.log"; exit 1; }

  echo "running tb_ctl with $active active slots"
  timeout 300 $out/obj$active/tb_ctl | tee $out/run$active.log
  grep -Eq "^[0-9]+ passed, 0 failed$" $out/run$active.log
done
