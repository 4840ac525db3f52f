`verilator_config
// several small modules share one file
lint_off -rule DECLFILENAME
// packages define constants for all units
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
// the primitive models carry a timescale, the RTL does not
lint_off -rule TIMESCALEMOD
