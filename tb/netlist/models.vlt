`verilator_config
// cell models follow the primitives' own port and parameter lists, most of which the netlist leaves open
lint_off -rule UNUSEDPARAM -file "*tb/netlist/*"
lint_off -rule UNUSEDSIGNAL -file "*tb/netlist/*"
lint_off -rule WIDTHEXPAND -file "*tb/netlist/*"
lint_off -rule PINCONNECTEMPTY -file "*tb/netlist/*"
lint_off -rule SYNCASYNCNET -file "*tb/netlist/*"
