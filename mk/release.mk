RELEASE_BUILD   := $(BUILD)/release
RELEASE_RESULTS := $(RELEASE_BUILD)/results
RELEASE_CHECKS  := synth timing crossings pack coverage netlist-smoke four-state rates
YOSYS_DATDIR    := $(shell yosys-config --datdir 2>/dev/null)
CELL_SIM         = $(YOSYS_DATDIR)/ecp5/common_sim.vh $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh
NETLIST_MODELS   = tb/netlist/DP16KD.sv tb/netlist/MULT18X18D.sv
RELEASE_NETLIST := $(RELEASE_BUILD)/zstd_offload_top.v

# The flat netlist evaluates in one function of about 5 MB of C++, which one compiler process
# did not finish in an hour, so it is split and compiled side by side with light optimization.
NETLIST_VERILATE_FLAGS := --output-split 20000 --output-split-cfuncs 2000 -j 14 -CFLAGS -O1
COMMITTED_SEED   = $(firstword $(PNR_SEEDS))

# Flattening names each clock net after one of the ports it reaches, so the routed report knows
# the clocks by these names. A renamed net shows up as a clock that is not in the plan.
RELEASE_CLOCK_NETS ?= --net inflight.core_clk=core_clk --net tx_phy.sync_clk=ctrl_clk \
                      --net rx_reset.clk=rx_clk --net tx_reset.clk=tx_clk \
                      --net rx_phy.pll_clk=rx_eclk --net rx_phy.eclk=rx_eclk \
                      --net tx_phy.pll_clk=tx_eclk --net tx_phy.eclk_bank2=tx_eclk --net tx_phy.eclk_bank3=tx_eclk

# The seed rule of flow.mk is read before txtop.mk sets these, so its prerequisites would name
# /zstd_offload_top.json. Passing them on the command line defines them ahead of every makefile.
RELEASE_MAKE_VARIABLES = SYNTH_BUILD=$(SYNTH_BUILD) TOP_LPF=$(TOP_LPF)

# wall-clock limits in seconds
RELEASE_SYNTH_WALL   ?= 7200
RELEASE_PNR_WALL     ?= 21600
RELEASE_SIM_WALL     ?= 3600
RELEASE_NETLIST_WALL ?= 14400

.PHONY: release release-selftest release-force

# Every check runs, and one that fails or cannot run leaves no .pass file and its reason in .line,
# so only passed checks are skipped on the next run while their inputs keep their content.
release:
	@mkdir -p $(RELEASE_RESULTS)
	@for check in $(RELEASE_CHECKS); do \
	  [ -f $(RELEASE_RESULTS)/$$check.pass ] || rm -f $(RELEASE_RESULTS)/$$check.line; \
	done
	@for check in $(RELEASE_CHECKS); do \
	  echo "release: $$check"; \
	  $(MAKE) --no-print-directory $(RELEASE_MAKE_VARIABLES) $(RELEASE_RESULTS)/$$check.pass \
	    > $(RELEASE_RESULTS)/$$check.make.log 2>&1 \
	    || tail -n 5 $(RELEASE_RESULTS)/$$check.make.log; \
	done
	@passed=0; failed=0; \
	for check in $(RELEASE_CHECKS); do \
	  line=$$(tail -n 1 $(RELEASE_RESULTS)/$$check.line 2>/dev/null); \
	  if [ -f $(RELEASE_RESULTS)/$$check.pass ]; then \
	    echo "pass  $$check: $$line"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$check: $${line:-did not run, see $(RELEASE_RESULTS)/$$check.make.log}"; failed=$$((failed + 1)); \
	  fi; \
	done > $(RELEASE_BUILD)/summary.txt; \
	echo "$$passed passed, $$failed failed" >> $(RELEASE_BUILD)/summary.txt; \
	cat $(RELEASE_BUILD)/summary.txt; \
	test $$failed -eq 0

# content stamps
$(RELEASE_BUILD)/%.hash: release-force
	@scripts/stamp.sh $@ $(RELEASE_INPUTS_$*)

RELEASE_INPUTS_synth    = $(TOP_SOURCES)
RELEASE_INPUTS_timing   = $(SYNTH_JSON) $(TOP_LPF) scripts/pnr_summary.py scripts/release_timing.py
RELEASE_INPUTS_netlist  = $(SYNTH_JSON)
RELEASE_INPUTS_coverage = $(TBTOP_RTL) $(TBTOP_TB) $(wildcard tb/top/*.py tests/cases/*.zst model/zmodel/*.py) \
                          scripts/release_coverage.py
RELEASE_INPUTS_smoke    = $(RELEASE_NETLIST) $(NETLIST_MODELS) $(ECP5_MODELS) tb/top/tb_top.sv tb/top/flash_model.sv \
                          $(wildcard tb/top/*.py tests/cases/*.zst model/zmodel/*.py)
RELEASE_INPUTS_xcheck   = $(RELEASE_NETLIST) $(NETLIST_MODELS) $(ECP5_MODELS) $(wildcard tb/netlist/*/*.sv) \
                          tb/netlist/xcheck_top_tb.sv

# synthesis
$(RELEASE_RESULTS)/synth.pass: $(RELEASE_BUILD)/synth.hash
	mkdir -p $(@D) && rm -f $@
	timeout $(RELEASE_SYNTH_WALL) $(MAKE) --no-print-directory synth \
	  || { echo "synthesis failed or ran out of time" > $(@:.pass=.line); exit 1; }
	awk '$$2 ~ /^(LUT4|TRELLIS_FF|DP16KD|MULT18X18D)$$/ {printf "%s%s %s", sep, $$1, $$2; sep = ", "} END {print ""}' \
	  $(SYNTH_BUILD)/stat.txt > $(@:.pass=.line)
	touch $@

# Synthesis gives each PLL every parameter of the primitive, but the PLL models declare only
# those that clocks.sv sets, so the trim and lock options (all at their defaults) are dropped.
PLL_DEFAULTS := CLKOP_TRIM_DELAY CLKOP_TRIM_POL CLKOS_TRIM_DELAY CLKOS_TRIM_POL INT_LOCK_STICKY \
                PLL_LOCK_DELAY PLL_LOCK_MODE REFIN_RESET SYNC_ENABLE

$(RELEASE_NETLIST): $(RELEASE_BUILD)/netlist.hash
	test -f $(SYNTH_JSON)
	yosys -q -p "read_json $(SYNTH_JSON); setparam $(addprefix -unset ,$(PLL_DEFAULTS)) t:EHXPLLL; \
	  write_verilog -noattr $@.partial"
	mv $@.partial $@

# place and route of every seed, judged by the seed summary, which must read every line of each log
$(RELEASE_RESULTS)/timing.pass: $(RELEASE_BUILD)/timing.hash
	mkdir -p $(@D) && rm -f $@
	case "$(PNR_FLAGS)" in *allow*) echo "nextpnr runs with an allow option: $(PNR_FLAGS)" > $(@:.pass=.line); exit 1;; esac
	timeout $(RELEASE_PNR_WALL) $(MAKE) --no-print-directory $(RELEASE_MAKE_VARIABLES) \
	  $(foreach seed,$(PNR_SEEDS),$(PNR_BUILD)/seed$(seed)/pnr.log) \
	  || { echo "place and route failed or ran out of time" > $(@:.pass=.line); exit 1; }
	$(PYTHON) scripts/pnr_summary.py $(PNR_BUILD) $(PNR_SEEDS) > $(PNR_BUILD)/summary.txt; \
	  status=$$?; tail -n 1 $(PNR_BUILD)/summary.txt > $(@:.pass=.line); test $$status -eq 0
	$(PYTHON) scripts/release_timing.py $(PNR_BUILD) $(PNR_SEEDS) > $(RELEASE_BUILD)/timing_lines.txt \
	  || { grep FAIL $(RELEASE_BUILD)/timing_lines.txt | head -n 1 > $(@:.pass=.line); exit 1; }
	touch $@

# the crossings and the bitstream are those of the committed seed
$(RELEASE_RESULTS)/crossings.pass: $(PNR_BUILD)/seed$(COMMITTED_SEED)/pnr.log doc/clocks.rst scripts/release_crossings.py \
                                 scripts/crossing_table.py
	mkdir -p $(@D) && rm -f $@
	$(PYTHON) scripts/release_crossings.py $< $(RELEASE_CLOCK_NETS) > $(RELEASE_BUILD)/crossings.txt; \
	  status=$$?; tail -n 1 $(RELEASE_BUILD)/crossings.txt > $(@:.pass=.line); test $$status -eq 0
	touch $@

$(RELEASE_RESULTS)/pack.pass: $(PNR_BUILD)/seed$(COMMITTED_SEED)/pnr.log
	mkdir -p $(@D) && rm -f $@
	test -f $(PNR_BUILD)/seed$(COMMITTED_SEED)/zstd_offload.config \
	  || { echo "no routed configuration of seed $(COMMITTED_SEED)" > $(@:.pass=.line); exit 1; }
	ecppack $(PNR_BUILD)/seed$(COMMITTED_SEED)/zstd_offload.config $(RELEASE_BUILD)/zstd_offload.bit \
	  || { echo "ecppack failed" > $(@:.pass=.line); exit 1; }
	echo "seed $(COMMITTED_SEED), $$(stat -c %s $(RELEASE_BUILD)/zstd_offload.bit) bytes" > $(@:.pass=.line)
	touch $@

# coverage of the top-level testbench, whose own scenario results are reported beside it
$(RELEASE_RESULTS)/coverage.pass: $(RELEASE_BUILD)/coverage.hash
	mkdir -p $(@D) && rm -f $@ $(TBTOP_BUILD)/coverage_summary.txt
	-timeout $(RELEASE_SIM_WALL) $(MAKE) --no-print-directory tb-top-coverage > $(RELEASE_BUILD)/coverage_run.txt 2>&1
	$(PYTHON) scripts/release_coverage.py $(TBTOP_BUILD)/coverage_summary.txt > $(@:.pass=.line); \
	  status=$$?; grep -h "^tb-top: [0-9]* passed" $(RELEASE_BUILD)/coverage_run.txt \
	  | sed 's/^tb-top: /(scenarios /; s/$$/)/' >> $(@:.pass=.line); \
	  paste -sd' ' $(@:.pass=.line) > $(@:.pass=.line).tmp; mv $(@:.pass=.line).tmp $(@:.pass=.line); \
	  test $$status -eq 0
	touch $@

# The netlist replaces the design sources. page_monitor binds into rx_dispatch, which the flat
# netlist no longer has, so the testbench runs without it.
$(RELEASE_RESULTS)/netlist-smoke.pass: $(RELEASE_BUILD)/smoke.hash
	mkdir -p $(@D) && rm -f $@
	test -n "$(YOSYS_DATDIR)" || { echo "yosys-config gives no data folder" > $(@:.pass=.line); exit 1; }
	$(MAKE) --no-print-directory $(RELEASE_NETLIST) || { echo "no netlist" > $(@:.pass=.line); exit 1; }
	$(MAKE) --no-print-directory tb-top-smoke TBTOP_BUILD=$(RELEASE_BUILD)/tbtop TBTOP_WALL=$(RELEASE_NETLIST_WALL) \
	  TBTOP_VERILATE_FLAGS="$(NETLIST_VERILATE_FLAGS)" \
	  TBTOP_TB="tb/top/tb_top.sv tb/top/flash_model.sv" \
	  TBTOP_DUT="rtl/pkg/zstd_pkg.sv +incdir+$(YOSYS_DATDIR)/ecp5 $(CELL_SIM) $(NETLIST_MODELS) $(ECP5_MODELS) $(RELEASE_NETLIST)" \
	  > $(RELEASE_BUILD)/smoke_run.txt 2>&1; status=$$?; \
	  grep -h "^tb-top: " $(RELEASE_BUILD)/smoke_run.txt | tail -n 1 > $(@:.pass=.line); test $$status -eq 0
	touch $@

# Icarus cannot compile the PLL model of sim/ecp5, so its own free-running model stands in. The
# testbench goes first because its timescale must reach the models and the netlist.
$(RELEASE_RESULTS)/four-state.pass: $(RELEASE_BUILD)/xcheck.hash
	mkdir -p $(@D) && rm -f $@
	test -n "$(YOSYS_DATDIR)" || { echo "yosys-config gives no data folder" > $(@:.pass=.line); exit 1; }
	$(MAKE) --no-print-directory $(RELEASE_NETLIST) || { echo "no netlist" > $(@:.pass=.line); exit 1; }
	iverilog -g2012 -I$(YOSYS_DATDIR)/ecp5 -s xcheck_top_tb -o $(RELEASE_BUILD)/xcheck.vvp tb/netlist/xcheck_top_tb.sv \
	  $(filter-out %/EHXPLLL.sv,$(ECP5_MODELS)) tb/netlist/icarus/EHXPLLL.sv $(NETLIST_MODELS) $(CELL_SIM) \
	  $(RELEASE_NETLIST) > $(RELEASE_BUILD)/xcheck.build.log 2>&1 \
	  || { echo "iverilog failed, see $(RELEASE_BUILD)/xcheck.build.log" > $(@:.pass=.line); exit 1; }
	timeout $(RELEASE_SIM_WALL) vvp -n $(RELEASE_BUILD)/xcheck.vvp > $(RELEASE_BUILD)/xcheck.log 2>&1; \
	  status=$$?; grep -m1 "^PASS xcheck_top_tb\|^FAIL xcheck_top_tb" $(RELEASE_BUILD)/xcheck.log > $(@:.pass=.line) \
	  || echo "no verdict (vvp exit $$status)" > $(@:.pass=.line); \
	  test $$status -eq 0 && grep -q "^PASS xcheck_top_tb" $(RELEASE_BUILD)/xcheck.log
	touch $@

# rate and latency checks
RATES_BUILD   := $(BUILD)/rates
RATE_FRAMES    = $(wildcard tests/cases/rate/*.zst)
RATE_FAMILIES  = $(sort $(patsubst %_4k,%,$(filter %_4k,$(basename $(notdir $(RATE_FRAMES))))))
RATES_TBTOP   := $(RATES_BUILD)/tbtop/obj/tb_top

.PHONY: rates-prepare rates-build rate-family latency-family latency-draw

$(RATES_BUILD)/vectors/stamp: $(RATE_FRAMES) $(wildcard model/zmodel/*.py) scripts/trace_frame.py
	rm -rf $(@D)
	for frame in $(RATE_FRAMES); do \
	  PYTHONPATH=model $(PYTHON) scripts/trace_frame.py $$frame $(@D)/$$(basename $$frame .zst) >/dev/null || exit 1; \
	done
	touch $@

$(RATES_TBTOP): $(TBTOP_RTL) $(wildcard sim/ecp5/*.sv) $(TBTOP_TB) $(TBTOP_VLT)
	mkdir -p $(RATES_BUILD)/tbtop
	$(TBTOP_VERILATE) --Mdir $(@D) -o tb_top > $(RATES_BUILD)/tbtop/build.log 2>&1 \
	  || { grep -m5 "%Error" $(RATES_BUILD)/tbtop/build.log; exit 1; }

rates-build: $(RATES_BUILD)/vectors/stamp $(RATES_TBTOP)
	$(MAKE) --no-print-directory BUILD=$(RATES_BUILD) $(RATES_BUILD)/tbunit/fse/fse_tb \
	  $(RATES_BUILD)/tbunit/huf/huf_tb $(RATES_BUILD)/tbunit/exec/exec_tb

# The CI checks of the families run side by side, so the first one builds and the others wait.
rates-prepare:
	mkdir -p $(RATES_BUILD)
	flock $(RATES_BUILD)/lock $(MAKE) --no-print-directory rates-build

rate-family: rates-prepare
	$(PYTHON) scripts/check_rates.py --build $(RATES_BUILD) --size 4 --parts unit,top $(FAMILY)

latency-family: rates-prepare
	$(PYTHON) scripts/check_rates.py --build $(RATES_BUILD) --size 16 --parts latency $(FAMILY)

# Another draw of one 16 KB rate case, with its frame and scenario in a folder of its own so that
# draws can run side by side. The testbench is the one that latency-family runs. CORNER names a
# corner of lengths_log9_16k (scripts/gen_cases.py --help), drawn from seed DRAW.
DRAW          ?= 1
DRAW_BUILD     = $(BUILD)/draws/$(CASE)$(if $(CORNER),-$(CORNER))-$(DRAW)

latency-draw: rates-prepare
	test -n "$(CASE)"
	rm -rf $(DRAW_BUILD)
	mkdir -p $(DRAW_BUILD)
	ln -s $(abspath $(RATES_BUILD)/tbtop) $(DRAW_BUILD)/tbtop
	PYTHONPATH=model $(PYTHON) scripts/gen_cases.py --out $(DRAW_BUILD)/cases --case $(CASE) --draw $(DRAW) \
	  $(if $(CORNER),--corner $(CORNER))
	$(PYTHON) scripts/check_rates.py --build $(DRAW_BUILD) --case-folder $(DRAW_BUILD)/cases --size 16 \
	  --parts latency $(CASE)

# Full-length rate runs: every family at 16 KB on its units and back to back at the top level,
# and the latency of every 16 KB frame.
RELEASE_INPUTS_rates = $(TBTOP_RTL) $(TBTOP_TB) $(wildcard tb/unit/*/*.sv tests/cases/rate/* model/zmodel/*.py) \
                       tb/top/prepare.py scripts/rate_bounds.py scripts/check_rates.py

$(RELEASE_RESULTS)/rates.pass: $(RELEASE_BUILD)/rates.hash
	mkdir -p $(@D) && rm -f $@
	timeout $(RELEASE_SIM_WALL) $(MAKE) --no-print-directory rates-prepare \
	  || { echo "rate testbenches did not build" > $(@:.pass=.line); exit 1; }
	timeout $(RELEASE_SIM_WALL) $(PYTHON) scripts/check_rates.py --build $(RATES_BUILD) --size 16 --parts unit,top,latency \
	  $(RATE_FAMILIES) > $(RELEASE_BUILD)/rates.txt; status=$$?; \
	  $(PYTHON) scripts/check_rates.py --build $(RATES_BUILD) --parts latency table_blocks_16k table_blocks_long_16k lengths_log9_16k \
	    literal_matches_16k front_tables_16k \
	    >> $(RELEASE_BUILD)/rates.txt || status=1; \
	  echo "$$(grep -c '^met ' $(RELEASE_BUILD)/rates.txt) met, $$(grep -c '^MISS\|^FAIL' $(RELEASE_BUILD)/rates.txt)" \
	    "missed or not measured: $$(grep -m3 '^MISS\|^FAIL' $(RELEASE_BUILD)/rates.txt | paste -sd';')" \
	    > $(@:.pass=.line); \
	  test $$status -eq 0
	touch $@

# Each checker must fail on a bad input. The logs come from the out-of-context run of the output
# FIFO, whose clocks are named for the crossings they stand for.
RELEASE_SELFTEST := $(RELEASE_BUILD)/selftest
FIFO_LOG          = $(EXEC_BUILD)/ooc-out_fifo/pnr.log
FIFO_NETS        := --net wr_clk=core_clk --net rd_clk=tx_clk --only 17,18
FB_SOURCES       := rtl/pkg/zstd_pkg.sv rtl/engine/fb_arbiter.sv rtl/engine/frame_buffer.sv
# a feed-limited occupancy log: 9,360 of 9,594 words is the 4-bit family's feed ratio of 97.56%
FED_LINES        := 'rate tb_top r: %s busy of 9594 words between frame ends 3 and 21\nrate tb_top r: %s words of rx pause with the tx pair ready over transfers 4 to 21\nPASS tb_top r\n'

define expect_fail
	@if $(2) > $(RELEASE_SELFTEST)/$(1).txt 2>&1; then \
	  echo "release-selftest: $(1) MISSED"; echo 1 >> $(RELEASE_SELFTEST)/missed; \
	else echo "release-selftest: $(1) caught: $$(grep -m1 'FAIL' $(RELEASE_SELFTEST)/$(1).txt)"; fi
endef

release-selftest:
	rm -rf $(RELEASE_SELFTEST)
	mkdir -p $(RELEASE_SELFTEST)/seed1 $(RELEASE_SELFTEST)/fb
	test -f $(FIFO_LOG) || $(MAKE) --no-print-directory exec-ooc-out_fifo

	$(PYTHON) scripts/release_crossings.py $(FIFO_LOG) $(FIFO_NETS)
	sed 's/^\(Info: Max delay posedge wr_clk -> posedge rd_clk:\) [0-9.]* ns/\1 9.17 ns/' $(FIFO_LOG) \
	  > $(RELEASE_SELFTEST)/over.log
	$(call expect_fail,crossing-over-bound,$(PYTHON) scripts/release_crossings.py $(RELEASE_SELFTEST)/over.log $(FIFO_NETS))
	sed 's/^\(Info: Max delay posedge wr_clk -> posedge rd_clk: [0-9.]*\) ns/\1ns/' $(FIFO_LOG) \
	  > $(RELEASE_SELFTEST)/unparsed.log
	$(call expect_fail,crossing-unparsed,$(PYTHON) scripts/release_crossings.py $(RELEASE_SELFTEST)/unparsed.log $(FIFO_NETS))
	grep -v "Info: Max delay posedge rd_clk" $(FIFO_LOG) > $(RELEASE_SELFTEST)/missing.log
	$(call expect_fail,crossing-missing,$(PYTHON) scripts/release_crossings.py $(RELEASE_SELFTEST)/missing.log $(FIFO_NETS))

	sed "s/^\(Info: Max frequency for clock 'wr_clk': [0-9.]* MHz (PASS at [0-9.]*\) MHz)/\1MHz)/" $(FIFO_LOG) \
	  > $(RELEASE_SELFTEST)/seed1/pnr.log
	cp $(dir $(FIFO_LOG))report.json $(RELEASE_SELFTEST)/seed1/
	$(call expect_fail,timing-unread-clock,$(PYTHON) scripts/release_timing.py $(RELEASE_SELFTEST) 1)

	printf 'file      covered  lines  share\nrtl/a.sv  80  100  80.0%%\ntotal  80  100  80.0%%\n' \
	  > $(RELEASE_SELFTEST)/coverage_low.txt
	$(call expect_fail,coverage-low,$(PYTHON) scripts/release_coverage.py $(RELEASE_SELFTEST)/coverage_low.txt)
	$(call expect_fail,coverage-missing,$(PYTHON) scripts/release_coverage.py $(RELEASE_SELFTEST)/none.txt)

	printf 'rate v block 1: 1360 sequences in 1360 cycles\nPASS v\n' > $(RELEASE_SELFTEST)/slow_fse.log
	$(call expect_fail,rates-slow,$(PYTHON) scripts/check_rates.py --judge fse $(RELEASE_SELFTEST)/slow_fse.log \
	  of_codes_4_7_16k)
	$(call expect_fail,rates-missing,$(PYTHON) scripts/check_rates.py --judge fse $(RELEASE_SELFTEST)/none.log \
	  of_codes_4_7_16k)

	printf $(FED_LINES) 9360 0 > $(RELEASE_SELFTEST)/fed.log
	printf $(FED_LINES) 9360 12 > $(RELEASE_SELFTEST)/fed_paused.log
	printf $(FED_LINES) 8800 0 > $(RELEASE_SELFTEST)/fed_short.log
	grep -v "rx pause" $(RELEASE_SELFTEST)/fed.log > $(RELEASE_SELFTEST)/fed_no_pause_line.log
	$(PYTHON) scripts/check_rates.py --judge top $(RELEASE_SELFTEST)/fed.log literals_4bit_4k
	$(call expect_fail,rates-fed-paused,$(PYTHON) scripts/check_rates.py --judge top $(RELEASE_SELFTEST)/fed_paused.log \
	  literals_4bit_4k)
	$(call expect_fail,rates-fed-short,$(PYTHON) scripts/check_rates.py --judge top $(RELEASE_SELFTEST)/fed_short.log \
	  literals_4bit_4k)
	$(call expect_fail,rates-fed-no-pause-line,$(PYTHON) scripts/check_rates.py --judge top \
	  $(RELEASE_SELFTEST)/fed_no_pause_line.log literals_4bit_4k)

	yosys -q -l $(RELEASE_SELFTEST)/fb/synth.log -p "read_slang $(FB_SOURCES) --top frame_buffer; \
	  synth_ecp5 -top frame_buffer; write_verilog -noattr $(RELEASE_SELFTEST)/fb/netlist.v"
	sed "0,/DATA_WIDTH_A(32'd36)/s//DATA_WIDTH_A(32'd18)/" $(RELEASE_SELFTEST)/fb/netlist.v \
	  > $(RELEASE_SELFTEST)/fb/broken.v
	for netlist in netlist broken; do \
	  $(ENGINE_VERILATOR) -Wno-fatal -Wno-lint -Wno-style +incdir+$(YOSYS_DATDIR)/ecp5 \
	    --Mdir $(RELEASE_SELFTEST)/fb/$$netlist -o fb_tb tb/netlist/models.vlt $(ENGINE_VLT) rtl/pkg/zstd_pkg.sv \
	    $(CELL_SIM) $(NETLIST_MODELS) $(RELEASE_SELFTEST)/fb/$$netlist.v tb/engine/fb_tb.sv --top-module fb_tb \
	    > $(RELEASE_SELFTEST)/fb/$$netlist.build.log 2>&1 || exit 1; \
	done
	$(RELEASE_SELFTEST)/fb/netlist/fb_tb | grep "^PASS fb_tb"
	$(call expect_fail,netlist-broken-ram,$(RELEASE_SELFTEST)/fb/broken/fb_tb)

	printf '%s\n' 'module zstd_offload_top (input logic ref_clk, reset_n, rx_fwd_clk, input logic [7:0] rx_data,' \
	  '  output logic rx_flow, tx_fwd_clk, output logic [15:0] tx_data, input logic tx_flow, spi_sck, spi_cs_n,' \
	  '  spi_mosi, output logic spi_miso, flash_cs_n, flash_mosi, reboot_n, input logic flash_miso);' \
	  '  assign {rx_flow, tx_fwd_clk, tx_data, spi_miso, flash_cs_n, reboot_n} = 0;' \
	  '  assign flash_mosi = 1'"'"'bx;' 'endmodule' > $(RELEASE_SELFTEST)/unknown_output.sv
	iverilog -g2012 -s xcheck_top_tb -o $(RELEASE_SELFTEST)/unknown_output.vvp tb/netlist/xcheck_top_tb.sv \
	  $(RELEASE_SELFTEST)/unknown_output.sv
	$(call expect_fail,four-state-unknown-output,$(SHELL) -c 'vvp -n $(RELEASE_SELFTEST)/unknown_output.vvp \
	  | tee /dev/stderr | grep -q "^PASS"')

	@test ! -f $(RELEASE_SELFTEST)/missed
