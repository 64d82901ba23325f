ENGINE_BUILD  := $(BUILD)/engine
ENGINE_VLT    := tb/engine/lint.vlt
ENGINE_COMMON := rtl/pkg/zstd_pkg.sv rtl/common/async_fifo.sv rtl/common/sync_bits.sv
ENGINE_OWN    := rtl/engine/fb_arbiter.sv rtl/engine/frame_buffer.sv rtl/engine/desc_queue.sv \
                 rtl/engine/engine_control.sv

# packages of the units go ahead of the modules that import them
ENGINE_ALL    := $(wildcard rtl/engine/*.sv)
# the engine's registered boundaries are skid slices of the top level
ENGINE_SOURCES = $(ENGINE_COMMON) $(filter %_pkg.sv,$(ENGINE_ALL)) $(filter-out %_pkg.sv,$(ENGINE_ALL)) \
                 rtl/top/pipe_slice.sv
ENGINE_UNITS  := hdr_stage huf_decoder fse_decoder executor segmenter out_fifo

ENGINE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2

.PHONY: engine-lint engine-sim engine-control-sim engine-fb-sim engine-smoke-sim engine-cases-sim engine-rate-sim engine-xcheck

engine-lint:
	@for top in fb_arbiter frame_buffer desc_queue engine_control; do \
	  echo "engine-lint: $$top"; \
	  verilator --lint-only -Wall $(ENGINE_VLT) $(ENGINE_COMMON) $(ENGINE_OWN) --top-module $$top || exit 1; \
	done
	@missing=""; for unit in $(ENGINE_UNITS); do \
	  grep -qs "^module $$unit\b" rtl/engine/*.sv || missing="$$missing $$unit"; \
	done; \
	if [ -n "$$missing" ]; then echo "engine-lint: FAIL, units not in rtl/engine:$$missing"; exit 1; fi
	verilator --lint-only -Wall $(ENGINE_VLT) $(ENGINE_SOURCES) --top-module engine
	mkdir -p $(ENGINE_BUILD)
	yosys -q -l $(ENGINE_BUILD)/parse.log -p "read_slang $(ENGINE_SOURCES) --top engine; hierarchy -check -top engine"
	verilator --lint-only -Wall --timing $(ENGINE_VLT) $(ENGINE_COMMON) rtl/engine/engine_control.sv \
	  tb/engine/control_tb.sv --top-module control_tb
	verilator --lint-only -Wall --timing $(ENGINE_VLT) rtl/pkg/zstd_pkg.sv rtl/engine/fb_arbiter.sv \
	  rtl/engine/frame_buffer.sv tb/engine/fb_tb.sv --top-module fb_tb
	verilator --lint-only -Wall --timing $(ENGINE_VLT) $(ENGINE_COMMON) $(ENGINE_OWN) tb/engine/xcheck_tb.sv \
	  --top-module xcheck_tb
	verilator --lint-only -Wall --timing $(ENGINE_VLT) $(ENGINE_SOURCES) tb/engine/engine_tb.sv --top-module engine_tb

engine-sim: engine-control-sim engine-fb-sim engine-xcheck engine-smoke-sim engine-cases-sim

engine-control-sim:
	mkdir -p $(ENGINE_BUILD)
	$(ENGINE_VERILATOR) --Mdir $(ENGINE_BUILD)/control -o control_tb $(ENGINE_VLT) $(ENGINE_COMMON) \
	  rtl/engine/engine_control.sv tb/engine/control_tb.sv --top-module control_tb > $(ENGINE_BUILD)/control.build.log
	$(ENGINE_BUILD)/control/control_tb | tee $(ENGINE_BUILD)/control.log
	grep -q "^PASS control_tb" $(ENGINE_BUILD)/control.log

engine-fb-sim:
	mkdir -p $(ENGINE_BUILD)
	$(ENGINE_VERILATOR) --Mdir $(ENGINE_BUILD)/fb -o fb_tb $(ENGINE_VLT) rtl/pkg/zstd_pkg.sv \
	  rtl/engine/fb_arbiter.sv rtl/engine/frame_buffer.sv tb/engine/fb_tb.sv --top-module fb_tb > $(ENGINE_BUILD)/fb.build.log
	$(ENGINE_BUILD)/fb/fb_tb | tee $(ENGINE_BUILD)/fb.log
	grep -q "^PASS fb_tb" $(ENGINE_BUILD)/fb.log

engine-smoke-sim:
	mkdir -p $(ENGINE_BUILD)/smoke
	$(PYTHON) tb/engine/smoke_vectors.py $(ENGINE_BUILD)/smoke/smoke.txt
	$(ENGINE_VERILATOR) --Mdir $(ENGINE_BUILD)/smoke -o engine_tb $(ENGINE_VLT) $(ENGINE_SOURCES) \
	  tb/engine/engine_tb.sv --top-module engine_tb > $(ENGINE_BUILD)/smoke.build.log
	$(ENGINE_BUILD)/smoke/engine_tb +vectors=$(ENGINE_BUILD)/smoke/smoke.txt | tee $(ENGINE_BUILD)/smoke.log
	grep -q "^PASS engine_tb" $(ENGINE_BUILD)/smoke.log

# every valid and corrupt frame case of tests/cases and of its short Huffman set through the
# same testbench
engine-cases-sim: engine-smoke-sim
	$(PYTHON) tb/engine/smoke_vectors.py $(ENGINE_BUILD)/smoke/cases.txt --cases tests/cases
	$(ENGINE_BUILD)/smoke/engine_tb +vectors=$(ENGINE_BUILD)/smoke/cases.txt | tee $(ENGINE_BUILD)/cases.log
	grep -q "^PASS engine_tb" $(ENGINE_BUILD)/cases.log
	$(PYTHON) tb/engine/smoke_vectors.py $(ENGINE_BUILD)/smoke/short_huffman.txt --cases tests/cases/short_huffman
	$(ENGINE_BUILD)/smoke/engine_tb +vectors=$(ENGINE_BUILD)/smoke/short_huffman.txt | tee $(ENGINE_BUILD)/short_huffman.log
	grep -q "^PASS engine_tb" $(ENGINE_BUILD)/short_huffman.log

# four-state run of the engine's own modules under Icarus
engine-xcheck:
	mkdir -p $(ENGINE_BUILD)
	iverilog -g2012 -s xcheck_tb -o $(ENGINE_BUILD)/xcheck.vvp $(ENGINE_COMMON) $(ENGINE_OWN) tb/engine/xcheck_tb.sv
	vvp -n $(ENGINE_BUILD)/xcheck.vvp | tee $(ENGINE_BUILD)/xcheck.log
	grep -q "^PASS xcheck_tb" $(ENGINE_BUILD)/xcheck.log

# the rate cases one at a time, with the cycles of each frame in the log
engine-rate-sim: engine-smoke-sim
	$(PYTHON) tb/engine/smoke_vectors.py $(ENGINE_BUILD)/smoke/rate.txt --cases tests/cases/rate --alone
	$(ENGINE_BUILD)/smoke/engine_tb +vectors=$(ENGINE_BUILD)/smoke/rate.txt | tee $(ENGINE_BUILD)/rate.log
	grep -q "^PASS engine_tb" $(ENGINE_BUILD)/rate.log
