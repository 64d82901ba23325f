UNIT_VECTORS := $(BUILD)/tbunit/vectors
VERILATOR_TB := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 4

.PHONY: unit-vectors tb-unit-fse FORCE
# the over-12 KB frame ends at the link and never reaches an engine
UNIT_FRAMES = $(filter-out tests/cases/corrupt_frame_over_limit.zst,$(wildcard tests/cases/*.zst tests/cases/short_huffman/*.zst \
  tests/cases/rate/*_4k.zst))

unit-vectors: $(UNIT_VECTORS)/stamp

$(BUILD)/tbunit/vector-inputs.hash: FORCE
	scripts/stamp.sh $@ $(UNIT_FRAMES) $(wildcard model/zmodel/*.py) scripts/trace_frame.py

$(UNIT_VECTORS)/stamp: $(BUILD)/tbunit/vector-inputs.hash
	rm -rf $(UNIT_VECTORS)
	test -n "$(UNIT_FRAMES)"
	for frame in $(UNIT_FRAMES); do \
	  PYTHONPATH=model $(PYTHON) scripts/trace_frame.py $$frame $(UNIT_VECTORS)/$$(basename $$frame .zst) >/dev/null || exit 1; \
	done
	touch $@

$(BUILD)/tbunit/fse/fse_tb: rtl/pkg/zstd_pkg.sv $(wildcard rtl/engine/fse_*.sv) tb/unit/fse/fse_tb.sv
	mkdir -p $(BUILD)/tbunit
	$(VERILATOR_TB) --top-module fse_tb -Mdir $(BUILD)/tbunit/fse -o fse_tb $^ >$(BUILD)/tbunit/fse.build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/tbunit/fse.build.log; exit 1; }

tb-unit-fse: $(BUILD)/tbunit/fse/fse_tb $(UNIT_VECTORS)/stamp
	scripts/run_unit_tb.sh tb-unit-fse $< $(UNIT_VECTORS)

UNIT_COMMON := rtl/pkg/zstd_pkg.sv tb/unit/common/tb_vectors.sv tb/unit/common/tb_frame_buffer.sv

$(BUILD)/tbunit/hdr/hdr_tb: $(UNIT_COMMON) $(wildcard rtl/engine/hdr_*.sv) tb/unit/hdr/hdr_tb.sv
	mkdir -p $(BUILD)/tbunit
	$(VERILATOR_TB) --top-module hdr_tb -Mdir $(BUILD)/tbunit/hdr -o hdr_tb $^ >$(BUILD)/tbunit/hdr.build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/tbunit/hdr.build.log; exit 1; }

.PHONY: tb-unit-hdr
tb-unit-hdr: $(BUILD)/tbunit/hdr/hdr_tb $(UNIT_VECTORS)/stamp
	scripts/run_unit_tb.sh tb-unit-hdr $< $(UNIT_VECTORS)

$(BUILD)/tbunit/huf/huf_tb: $(UNIT_COMMON) rtl/engine/huf_pkg.sv $(filter-out rtl/engine/huf_pkg.sv,$(wildcard rtl/engine/huf_*.sv)) tb/unit/huf/huf_tb.sv
	mkdir -p $(BUILD)/tbunit
	$(VERILATOR_TB) --top-module huf_tb -Mdir $(BUILD)/tbunit/huf -o huf_tb $^ >$(BUILD)/tbunit/huf.build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/tbunit/huf.build.log; exit 1; }

.PHONY: tb-unit-huf
tb-unit-huf: $(BUILD)/tbunit/huf/huf_tb $(UNIT_VECTORS)/stamp
	scripts/run_unit_tb.sh tb-unit-huf $< $(UNIT_VECTORS)

EXEC_RTL = rtl/common/sync_bits.sv rtl/engine/exec_pkg.sv $(filter-out rtl/engine/exec_pkg.sv,$(wildcard rtl/engine/exec_*.sv)) \
  $(wildcard rtl/engine/xxh64*.sv) rtl/engine/segmenter.sv rtl/engine/out_fifo.sv

$(BUILD)/tbunit/exec/exec_tb: rtl/pkg/zstd_pkg.sv tb/unit/common/tb_vectors.sv $(EXEC_RTL) tb/unit/exec/exec_tb.sv
	mkdir -p $(BUILD)/tbunit
	$(VERILATOR_TB) --top-module exec_tb -Mdir $(BUILD)/tbunit/exec -o exec_tb $^ >$(BUILD)/tbunit/exec.build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/tbunit/exec.build.log; exit 1; }

.PHONY: tb-unit-exec
tb-unit-exec: $(BUILD)/tbunit/exec/exec_tb $(UNIT_VECTORS)/stamp
	scripts/run_unit_tb.sh tb-unit-exec $< $(UNIT_VECTORS)
