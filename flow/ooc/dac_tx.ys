# DAC FIFO and transmitter out of context
read_slang ../../rtl/out/dac_fifo.sv ../../rtl/out/dac_tx.sv dac_tx.sv --top dac_path
synth_ecp5 -top dac_path -nowidelut -json ../../build/out/ooc/dac_tx/dac_tx.json
tee -o ../../build/out/ooc/dac_tx/stat.txt stat
