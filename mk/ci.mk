LINT_BUILD := $(BUILD)/lint

.PHONY: ci lint

ci:
	scripts/run_checks.sh

# every warning in rtl/ fails, the waivers sit beside the units in lint.vlt files
lint:
	mkdir -p $(LINT_BUILD)
	verilator --lint-only -Wall --timing $(wildcard sim/ecp5/models.vlt rtl/*/lint.vlt) $(TOP_SOURCES) \
	  $(ECP5_MODELS) --top-module zstd_offload_top > $(LINT_BUILD)/lint.log 2>&1 \
	  || { grep -A3 "%Warning\|%Error" $(LINT_BUILD)/lint.log | head -n 60; exit 1; }
	@echo "lint: zstd_offload_top clean under verilator -Wall"

# a listed check must stand as its miss when it measured and missed, and fail when it was not measured
CHECKS_SELFTEST := $(BUILD)/run-checks-selftest

.PHONY: run-checks-selftest
run-checks-selftest:
	rm -rf $(CHECKS_SELFTEST) && mkdir -p $(CHECKS_SELFTEST)
	printf 'measured\techo "MISS top x: 50%% of the line"; exit 1\n' > $(CHECKS_SELFTEST)/good_checks.txt
	printf 'measured\techo "MISS top x: 50%% of the line"; exit 1\nunmeasured\techo "MISS fse y: 0.5"; echo "FAIL top z: not measured, no PASS line"; exit 2\nsilent\texit 2\n' \
	  > $(CHECKS_SELFTEST)/bad_checks.txt
	printf 'measured\tline 50%%\nunmeasured\tline 50%%\nsilent\tline 50%%\n' > $(CHECKS_SELFTEST)/misses.txt
	CHECKS_FILE=$(CHECKS_SELFTEST)/good_checks.txt MISSES_FILE=$(CHECKS_SELFTEST)/misses.txt \
	  CHECK_LOG_DIR=$(CHECKS_SELFTEST)/good scripts/run_checks.sh > $(CHECKS_SELFTEST)/good.log 2>&1 \
	  || { cat $(CHECKS_SELFTEST)/good.log; echo "run-checks-selftest: a measured listed miss failed"; exit 1; }
	if CHECKS_FILE=$(CHECKS_SELFTEST)/bad_checks.txt MISSES_FILE=$(CHECKS_SELFTEST)/misses.txt \
	  CHECK_LOG_DIR=$(CHECKS_SELFTEST)/bad scripts/run_checks.sh > $(CHECKS_SELFTEST)/bad.log 2>&1; then \
	  cat $(CHECKS_SELFTEST)/bad.log; echo "run-checks-selftest: unmeasured listed checks passed"; exit 1; fi
	grep -q "^MISS measured" $(CHECKS_SELFTEST)/bad.log
	grep -q "^FAIL unmeasured" $(CHECKS_SELFTEST)/bad.log
	grep -q "^FAIL silent" $(CHECKS_SELFTEST)/bad.log
	grep -q "^0 passed, 2 failed" $(CHECKS_SELFTEST)/bad.log
	@echo "run-checks-selftest: a measured miss stands, a listed check with a FAIL line or no MISS line fails"
