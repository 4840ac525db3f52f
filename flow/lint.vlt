`verilator_config
// several small modules share one file
lint_off -rule DECLFILENAME
// packages define constants for all units
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
