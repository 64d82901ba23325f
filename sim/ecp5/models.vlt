`verilator_config
// the models are event driven and keep every port and parameter of the primitives
lint_off -rule BLKSEQ -file "*sim/ecp5/*"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5/*"
lint_off -rule ZERODLY -file "*sim/ecp5/*"
lint_off -rule SYNCASYNCNET -file "*sim/ecp5/*"
