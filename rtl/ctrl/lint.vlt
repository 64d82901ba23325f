`verilator_config
// the package holds the register indexes for every unit that uses it
lint_off -rule UNUSEDPARAM -file "*rtl/ctrl/ctrl_pkg.sv"
