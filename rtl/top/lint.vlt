`verilator_config
// unused outputs of the primitives are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clocks.sv"
// the shared package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/zstd_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/zstd_pkg.sv"
