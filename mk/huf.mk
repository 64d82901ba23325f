HUF_BUILD := $(BUILD)/huf
HUF_VLT   := tb/engine/lint.vlt
HUF_FILES := rtl/pkg/zstd_pkg.sv rtl/engine/huf_pkg.sv rtl/engine/huf_pick.sv rtl/engine/huf_symbol_ram.sv \
             rtl/engine/huf_row_fifo.sv rtl/engine/huf_reader.sv rtl/engine/huf_stream.sv \
             rtl/engine/huf_decoder.sv
HUF_OOC   := $(HUF_BUILD)/ooc

.PHONY: huf-lint huf-ooc

huf-lint:
	verilator --lint-only -Wall $(HUF_VLT) $(HUF_FILES) --top-module huf_decoder
	mkdir -p $(HUF_BUILD)
	yosys -q -l $(HUF_BUILD)/parse.log -p "read_slang $(HUF_FILES) --top huf_decoder; hierarchy -check -top huf_decoder"

# four symbol tables and eight literal FIFO halves make 12 DP16KD; the run must meet 100 MHz
huf-ooc:
	rm -rf $(HUF_OOC)
	mkdir -p $(HUF_OOC)
	MHZ=100 SEED=1 syn/ooc/ooc.sh huf_decoder $(HUF_OOC) $(HUF_FILES) \
	  > $(HUF_OOC)/summary.txt || { cat $(HUF_OOC)/summary.txt; exit 1; }
	cat $(HUF_OOC)/summary.txt
	@test "$$(awk '$$2 == "DP16KD" {print $$1}' $(HUF_OOC)/utilization.txt | tail -1)" = 12 \
	  || { echo "huf-ooc: the decoder does not map to 12 DP16KD"; exit 1; }
	@! grep -q "MULT18X18D" $(HUF_OOC)/utilization.txt \
	  || { echo "huf-ooc: the decoder uses multipliers"; exit 1; }
	@grep -q "(PASS)" $(HUF_OOC)/summary.txt && ! grep -q "(FAIL)" $(HUF_OOC)/summary.txt \
	  || { echo "huf-ooc: the decoder misses 100 MHz"; exit 1; }
