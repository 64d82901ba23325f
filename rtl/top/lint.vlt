`verilator_config
// unused outputs of the primitives are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clocks.sv"
