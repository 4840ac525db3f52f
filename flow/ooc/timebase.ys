# Timebase out of context
read_slang ../../rtl/out/out_pkg.sv ../../rtl/ctl/cdc.sv ../../rtl/out/timebase.sv --top timebase
synth_ecp5 -top timebase -nowidelut -json ../../build/out/ooc/timebase/timebase.json
tee -o ../../build/out/ooc/timebase/stat.txt stat
