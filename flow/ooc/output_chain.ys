# Output chain out of context
read_slang ../../rtl/ifagg_pkg.sv ../../rtl/ifagg_tables_pkg.sv ../../rtl/pc/pc_pkg.sv ../../rtl/out/out_pkg.sv ../../rtl/pc/halfband_odd.sv ../../rtl/out/output_chain.sv --top output_chain
synth_ecp5 -top output_chain -nowidelut -json ../../build/out/ooc/output_chain/output_chain.json
tee -o ../../build/out/ooc/output_chain/stat.txt stat
