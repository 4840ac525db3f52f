#!/bin/sh
# Control register testbench
set -e
cd "$(dirname "$0")/../.."
out=build/tbtop/ctl
mkdir -p $out

sources="rtl/ifagg_pkg.sv rtl/ifagg_tables_pkg.sv rtl/ctl/cdc.sv rtl/ctl/spi_slave.sv
         rtl/ctl/regs.sv tb/top/spi_master.sv tb/ctl/tb_ctl.sv"

echo "building tb_ctl"
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_ctl \
    --Mdir $out/obj -o tb_ctl $sources > $out/build.log 2>&1 \
    || { tail -20 $out/build.log; echo "tb_ctl: build failed, see $out/build.log"; exit 1; }

echo "running tb_ctl"
timeout 300 $out/obj/tb_ctl | tee $out/run.log
grep -Eq "^[0-9]+ passed, 0 failed$" $out/run.log
