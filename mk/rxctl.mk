RXCTL_BUILD  := $(BUILD)/rxctl
RXCTL_VLT    := rtl/top/lint.vlt rtl/ctrl/lint.vlt
RXCTL_SOURCES = rtl/pkg/zstd_pkg.sv rtl/ctrl/ctrl_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
                rtl/common/async_fifo.sv rtl/link/rx_align.sv rtl/link/rx_framer.sv rtl/link/rx_dispatch.sv \
                rtl/ctrl/ctrl_link_monitor.sv rtl/ctrl/ctrl_inflight.sv rtl/ctrl/ctrl_spi.sv \
                rtl/ctrl/ctrl_registers.sv
RXCTL_FABRIC := rx_align rx_framer rx_dispatch ctrl_link_monitor ctrl_inflight ctrl_spi ctrl_registers

# out-of-context targets, a third above each clock: rx_clk 166, core_clk 100, ctrl_clk 67 MHz
RXCTL_SEED   ?= 1

.PHONY: rxctl-lint rxctl-ooc

rxctl-lint:
	@for top in $(RXCTL_FABRIC); do \
	  echo "rxctl-lint: $$top"; \
	  verilator --lint-only -Wall $(RXCTL_VLT) $(RXCTL_SOURCES) --top-module $$top || exit 1; \
	done
	verilator --lint-only -Wall --timing sim/ecp5/models.vlt $(wildcard sim/ecp5/*.sv) rtl/common/sync_bits.sv \
	  rtl/common/reset_sync.sv rtl/link/rx_phy.sv --top-module rx_phy
	mkdir -p $(RXCTL_BUILD)
	yosys -q -l $(RXCTL_BUILD)/parse.log -p "read_slang -v $(shell yosys-config --datdir)/ecp5/cells_bb.v \
	  $(RXCTL_SOURCES) rtl/link/rx_phy.sv $(addprefix --top ,$(RXCTL_FABRIC) rx_phy); hierarchy -check"

# One nextpnr at a time. nextpnr fails on a missed clock, and the summary fails on a log without
# an Fmax line for every constrained clock.
rxctl-ooc:
	@mkdir -p $(RXCTL_BUILD)/ooc; failed=0; \
	for top in $(RXCTL_FABRIC); do \
	  out=$(RXCTL_BUILD)/ooc/$$top; mkdir -p $$out; rm -f $$out/pnr.log; \
	  yosys -q -l $$out/synth.log -p "read_slang $(RXCTL_SOURCES) --top $$top" \
	    -p "synth_ecp5 -top $$top -json $$out/$$top.json" -p "tee -q -o $$out/stat.txt stat" || exit 1; \
	  : > $$out/clocks.py; \
	  case $$top in \
	    rx_*)                 clocks="clk:166";; \
	    ctrl_link_monitor)    clocks="clk:67 rx_clk:166";; \
	    ctrl_inflight)        clocks="clk:67 rx_clk:166 core_clk:100";; \
	    *)                    clocks="clk:67";; \
	  esac; \
	  for clock in $$clocks; do echo "ctx.addClock(\"$${clock%%:*}\", $${clock#*:})" >> $$out/clocks.py; done; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 2 \
	    --json $$out/$$top.json --pre-pack $$out/clocks.py --seed $(RXCTL_SEED) \
	    --report $$out/report.json --log $$out/pnr.log -q > /dev/null 2>&1; status=$$?; \
	  luts=$$(awk '$$2 == "LUT4" {print $$1}' $$out/stat.txt | tail -1); \
	  ffs=$$(awk '$$2 == "TRELLIS_FF" {print $$1}' $$out/stat.txt | tail -1); \
	  for clock in $$clocks; do \
	    name=$${clock%%:*}; line=$$(grep "Max frequency for clock *'$$name'" $$out/pnr.log | tail -1); \
	    if [ -z "$$line" ]; then echo "rxctl-ooc: $$top $$name FAIL (no Fmax line)"; failed=$$((failed + 1)); \
	    else echo "rxctl-ooc: $$top $$name $$(echo "$$line" | sed 's/.*: //'), $$luts LUT4, $$ffs FF"; fi; \
	  done; \
	  [ $$status -eq 0 ] || { echo "rxctl-ooc: $$top FAIL (nextpnr exit $$status)"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0
