`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/zstd_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/zstd_pkg.sv"

// testbench monitors keep running totals with blocking updates and start from declared values
lint_off -rule BLKSEQ -file "*tb/engine/*_tb.sv"
lint_off -rule PROCASSINIT -file "*tb/engine/*_tb.sv"
