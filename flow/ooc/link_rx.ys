# Link receive side out of context, after read_slang of the sources and the ECP5 cell library
hierarchy -check -top link_receive
synth_ecp5 -top link_receive -nowidelut -json ../../build/link/ooc/link_rx.json
tee -o ../../build/link/ooc/stat.txt stat
