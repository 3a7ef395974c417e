`verilator_config
// The package holds encodings for the whole design, and one unit uses few of them
lint_off -rule UNUSEDPARAM -file "*eqm_pkg.sv"
