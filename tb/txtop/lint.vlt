`verilator_config
// testbench state starts from its declared value, and drifting clocks use computed delays
lint_off -rule PROCASSINIT -file "*tb/txtop/*"
lint_off -rule ZERODLY -file "*tb/txtop/*"
// receiver models in the testbenches update their state in clock order
lint_off -rule BLKSEQ -file "*tb/txtop/*"
lint_off -rule UNUSEDSIGNAL -file "*tb/txtop/clocks_tb.sv" -match "*core_clk*"
lint_off -rule SYNCASYNCNET -file "*tb/txtop/*"
