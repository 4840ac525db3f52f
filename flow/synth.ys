# Image synthesis, after read_slang of every RTL file
hierarchy -check -top ifagg_top
synth_ecp5 -top ifagg_top -nowidelut
tee -q -o build/synth/stat.txt stat
tee -q -o build/synth/check.txt check -assert
