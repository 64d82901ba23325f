TBTOP_BUILD     := $(BUILD)/tbtop
TBTOP_SCENARIOS := short stalls threshold framing unchecked oversize clock_loss retrain flush_races \
                   all_tags page_return resets registers skew flash reset_alone tx_unlock watchdog \
                   parity counters output_room lane_groups idle_slip tx_retrain queue_full flush_reuse \
                   tx_unlock_last
TBTOP_SEED      ?= 1
TBTOP_WALL      ?= 300

# packages ahead of the modules that import them
TBTOP_RTL_ALL  = $(filter-out rtl/pkg/zstd_pkg.sv,$(wildcard rtl/*/*.sv))
TBTOP_RTL      = rtl/pkg/zstd_pkg.sv $(filter %_pkg.sv,$(TBTOP_RTL_ALL)) $(filter-out %_pkg.sv,$(TBTOP_RTL_ALL))
TBTOP_DUT     ?= $(TBTOP_RTL) $(wildcard sim/ecp5/*.sv)
TBTOP_VLT      = $(wildcard sim/ecp5/models.vlt rtl/*/lint.vlt) tb/top/lint.vlt
TBTOP_TB       = tb/top/tb_top.sv tb/top/page_monitor.sv tb/top/reset_monitor.sv
TBTOP_TB      += tb/top/flash_model.sv tb/top/link_error_monitor.sv
TBTOP_VERILATE = verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal $(TBTOP_VERILATE_FLAGS) \
                 $(TBTOP_VLT) $(TBTOP_DUT) $(TBTOP_TB) --top-module tb_top

.PHONY: tb-top tb-top-smoke tb-top-lint tb-top-prepare tb-top-coverage tb-top-selftest

tb-top-prepare:
	mkdir -p $(TBTOP_BUILD)/scenarios
	$(PYTHON) tb/top/prepare.py --out $(TBTOP_BUILD)/scenarios $(TBTOP_SCENARIOS)

# Only warnings in tb/top count, because the design's own lint belongs to its units. Slang
# compiles the testbench without elaborating it, as the synthesis frontend elaborates only
# fixed-size types.
tb-top-lint:
	mkdir -p $(TBTOP_BUILD)
	verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps $(TBTOP_VLT) $(TBTOP_DUT) \
	  $(TBTOP_TB) --top-module tb_top > $(TBTOP_BUILD)/lint.log 2>&1
	@! grep -A4 "^%Warning.*tb/top/" $(TBTOP_BUILD)/lint.log
	verilator --lint-only -Wall --timing --timescale 1ns/1ps tb/engine/lint.vlt tb/top/lint.vlt \
	  rtl/pkg/zstd_pkg.sv tb/top/loopback_top.sv $(TBTOP_TB) --top-module tb_top
	yosys -q -l $(TBTOP_BUILD)/parse.log -p "read_slang --ast-compilation-only $(TBTOP_DUT) $(TBTOP_TB) --top tb_top"
	yosys -q -l $(TBTOP_BUILD)/parse_loopback.log \
	  -p "read_slang --ast-compilation-only rtl/pkg/zstd_pkg.sv tb/top/loopback_top.sv tb/top/tb_top.sv \
	    tb/top/flash_model.sv --top tb_top"

# one line per scenario, then the count, and a failed build fails every scenario
define tbtop_run
	@mkdir -p $(TBTOP_BUILD)/logs; rm -f $(TBTOP_BUILD)/$(1).failed
	@passed=0; failed=0; \
	if ! $(TBTOP_VERILATE) --Mdir $(TBTOP_BUILD)/$(1) -o tb_top $(2) > $(TBTOP_BUILD)/$(1).build.log 2>&1; then \
	  grep -m5 "%Error" $(TBTOP_BUILD)/$(1).build.log; \
	  echo "tb-top: build failed, see $(TBTOP_BUILD)/$(1).build.log"; \
	  for scenario in $(3); do echo "tb-top: $$scenario FAIL (no build)"; failed=$$((failed + 1)); done; \
	else \
	  for scenario in $(3); do \
	    log=$(TBTOP_BUILD)/logs/$$scenario.log; \
	    timeout $(TBTOP_WALL) $(TBTOP_BUILD)/$(1)/tb_top +scenario=$(TBTOP_BUILD)/scenarios/$$scenario.txt \
	      +verilator+seed+$(TBTOP_SEED) $(TBTOP_PLUSARGS) $(4) > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^PASS tb_top $$scenario:" $$log; then \
	      echo "tb-top: $$(grep "^PASS tb_top" $$log)"; passed=$$((passed + 1)); \
	    else \
	      reason=$$(grep -m1 -o "FAIL tb_top.*" $$log); \
	      [ $$status -eq 124 ] && reason="wall-clock limit of $(TBTOP_WALL) s"; \
	      echo "tb-top: $$scenario FAIL (exit $$status) $${reason:-no PASS line, see $$log}"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	fi; \
	echo "tb-top: $$passed passed, $$failed failed"; \
	echo $$failed > $(TBTOP_BUILD)/$(1).failed
endef

tb-top: tb-top-prepare
	$(call tbtop_run,sim,,$(TBTOP_SCENARIOS))
	@test "$$(cat $(TBTOP_BUILD)/sim.failed)" = 0

tb-top-smoke: TBTOP_SCENARIOS = short
tb-top-smoke: tb-top-prepare
	$(call tbtop_run,sim,,short)
	@test "$$(cat $(TBTOP_BUILD)/sim.failed)" = 0

# the summary is written even when a scenario fails, and the target still fails afterwards
tb-top-coverage: tb-top-prepare
	rm -f $(TBTOP_BUILD)/logs/*.dat
	$(call tbtop_run,coverage,--coverage-line +define+TBTOP_COVERAGE,$(TBTOP_SCENARIOS),\
	  +verilator+coverage+file+$(TBTOP_BUILD)/logs/$$scenario.dat +coverage_file=$(TBTOP_BUILD)/logs/$$scenario.dat)
	verilator_coverage --write-info $(TBTOP_BUILD)/coverage.info $(TBTOP_BUILD)/logs/*.dat
	rm -rf $(TBTOP_BUILD)/annotated
	verilator_coverage --annotate $(TBTOP_BUILD)/annotated --annotate-min 1 $(TBTOP_BUILD)/logs/*.dat
	$(PYTHON) tb/top/coverage_summary.py $(TBTOP_BUILD)/coverage.info $(TBTOP_BUILD)/coverage_summary.txt \
	  $(TBTOP_RTL)
	cat $(TBTOP_BUILD)/coverage_summary.txt
	@test "$$(cat $(TBTOP_BUILD)/coverage.failed)" = 0

# The loopback answers every transfer with the model's segments, so the scenarios must pass
# against it, and each planted fault (scenario, plusarg, expected message) must fail.
TBTOP_LOOPBACK := short stalls threshold framing unchecked oversize clock_loss retrain flush_races \
                  all_tags page_return resets
TBTOP_FAULTS   := short,+inject=byte,word.1:.*expected \
                  short,+inject=drop,no.answer.for.tag \
                  short,+loopback_fault=duplicate,which.is.not.open \
                  clock_loss,+loopback_fault=skip_lost,no.answer.for.tag.0 \
                  stalls,+loopback_fault=ignore_pause,after.the.tx.pair.paused \
                  retrain,+loopback_fault=keep_old,which.is.not.open

tb-top-selftest: TBTOP_DUT = rtl/pkg/zstd_pkg.sv tb/top/loopback_top.sv
tb-top-selftest: TBTOP_SCENARIOS = $(TBTOP_LOOPBACK)
tb-top-selftest: tb-top-prepare
	$(call tbtop_run,loopback,,$(TBTOP_LOOPBACK))
	@caught=0; missed=0; \
	for fault in $(TBTOP_FAULTS); do \
	  scenario=$${fault%%,*}; rest=$${fault#*,}; plusarg=$${rest%%,*}; message=$${rest#*,}; \
	  log=$(TBTOP_BUILD)/logs/fault_$${plusarg#+}.log; \
	  timeout $(TBTOP_WALL) $(TBTOP_BUILD)/loopback/tb_top +scenario=$(TBTOP_BUILD)/scenarios/$$scenario.txt \
	    +verilator+seed+$(TBTOP_SEED) $$plusarg > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "FAIL tb_top $$scenario .*$$message" $$log; then \
	    echo "tb-top-selftest: $$scenario $$plusarg caught: $$(grep -m1 -o "FAIL tb_top.*" $$log)"; caught=$$((caught + 1)); \
	  else \
	    echo "tb-top-selftest: $$scenario $$plusarg MISSED (exit $$status)"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	failed=$$(cat $(TBTOP_BUILD)/loopback.failed); \
	echo "tb-top-selftest: $$(( $(words $(TBTOP_LOOPBACK)) - failed + caught )) passed, $$((failed + missed)) failed"; \
	test $$((failed + missed)) -eq 0
