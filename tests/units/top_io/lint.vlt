`verilator_config
// The shared package holds encodings for every unit
lint_off -rule UNUSEDPARAM -file "*/eqm_pkg.sv"
