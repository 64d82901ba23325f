`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/zstd_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/zstd_pkg.sv"
