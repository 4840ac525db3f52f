# Slot gain out of context, after read_slang of the unit
hierarchy -check -top slot_gain
synth_ecp5 -top slot_gain -nowidelut -json ../../build/gain/ooc/slot_gain.json
tee -o ../../build/gain/ooc/stat.txt stat
