# Output chain out of context, after read_slang of the unit
hierarchy -check -top output_chain
synth_ecp5 -top output_chain -nowidelut -json ../../build/out/ooc/output_chain/output_chain.json
tee -o ../../build/out/ooc/output_chain/stat.txt stat
