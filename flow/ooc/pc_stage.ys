# Peak cancellation stage out of context
read_slang ../../rtl/ifagg_pkg.sv ../../rtl/ifagg_tables_pkg.sv ../../rtl/pc/pc_pkg.sv ../../rtl/pc/halfband_odd.sv ../../rtl/pc/pc_generator.sv ../../rtl/pc/pc_stage.sv --top pc_stage
synth_ecp5 -top pc_stage -nowidelut -json ../../build/pc/ooc/pc_stage/pc_stage.json
tee -o ../../build/pc/ooc/pc_stage/stat.txt stat
