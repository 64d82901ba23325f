UNIT_VECTORS := $(BUILD)/tbunit/vectors
VERILATOR_TB := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4

.PHONY: unit-vectors tb-unit-fse tb-unit-fse-rate

unit-vectors:
	rm -rf $(UNIT_VECTORS)
	test -n "$(wildcard tests/cases/*.zst)"
	for frame in tests/cases/*.zst tests/cases/rate/*_4k.zst; do \
	  PYTHONPATH=model $(PYTHON) scripts/trace_frame.py $$frame $(UNIT_VECTORS)/$$(basename $$frame .zst) >/dev/null || exit 1; \
	done

$(BUILD)/tbunit/fse/fse_tb: rtl/pkg/zstd_pkg.sv $(wildcard rtl/engine/fse_*.sv) tb/unit/fse/fse_tb.sv
	$(VERILATOR_TB) --top-module fse_tb -Mdir $(BUILD)/tbunit/fse -o fse_tb $^ >$(BUILD)/tbunit/fse.build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/tbunit/fse.build.log; exit 1; }

tb-unit-fse: $(BUILD)/tbunit/fse/fse_tb unit-vectors
	scripts/run_unit_tb.sh tb-unit-fse $< $(UNIT_VECTORS)
