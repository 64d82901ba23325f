`verilator_config
// the clocks and the stimulus file compute their delays
lint_off -rule ZERODLY -file "*tb/top/tb_top.sv"
// int arguments index the 64-entry tag tables, and class members are used through handles
lint_off -rule UNUSEDSIGNAL -file "*tb/top/tb_top.sv"
lint_off -rule ZERODLY -file "*tb/top/loopback_top.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/top/loopback_top.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/top/page_monitor.sv"
