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
