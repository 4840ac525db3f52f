# Peak cancellation stage out of context, after read_slang of the unit
hierarchy -check -top pc_stage
synth_ecp5 -top pc_stage -nowidelut -json ../../build/pc/ooc/pc_stage/pc_stage.json
tee -o ../../build/pc/ooc/pc_stage/stat.txt stat
