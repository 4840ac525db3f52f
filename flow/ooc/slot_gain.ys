# Slot gain out of context
read_slang ../../rtl/ifagg_pkg.sv ../../rtl/gain/power_detector.sv ../../rtl/gain/gain_lane.sv ../../rtl/gain/gain_unit.sv ../../rtl/gain/gain_controller.sv ../../rtl/gain/gain_feedback.sv ../../rtl/gain/slot_gain.sv --top slot_gain
synth_ecp5 -top slot_gain -nowidelut -json ../../build/gain/ooc/slot_gain.json
tee -o ../../build/gain/ooc/stat.txt stat
