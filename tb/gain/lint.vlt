`verilator_config
// The common package holds the constants of every unit, so one unit alone leaves most unused.
lint_off -rule UNUSEDPARAM -file "*ifagg_pkg.sv"
