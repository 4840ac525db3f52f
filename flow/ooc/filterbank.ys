# Filterbank out-of-context synthesis, after read_slang of the unit
hierarchy -check -top filterbank
synth_ecp5 -top filterbank -nowidelut
tee -q -o build/fb/ooc/stat.txt stat
write_json build/fb/ooc/filterbank.json
