HDR_FILES := rtl/pkg/zstd_pkg.sv rtl/engine/hdr_reader.sv rtl/engine/hdr_ncount.sv \
             rtl/engine/hdr_spread_ram.sv rtl/engine/hdr_scratch_ram.sv rtl/engine/hdr_fse_build.sv rtl/engine/hdr_huf_build.sv \
             rtl/engine/hdr_stage.sv
HDR_OOC   := $(BUILD)/hdr/ooc

.PHONY: hdr-lint hdr-ooc

hdr-lint:
	verilator --lint-only -Wall tb/engine/lint.vlt $(HDR_FILES) --top-module hdr_stage
	mkdir -p $(BUILD)/hdr
	yosys -q -l $(BUILD)/hdr/parse.log -p "read_slang $(HDR_FILES) --top hdr_stage; hierarchy -check -top hdr_stage"

# the three spread memories, the literal and match length lists and the two Huffman scratch
# memories must map to block RAM, and the run must meet 100 MHz
hdr-ooc:
	rm -rf $(HDR_OOC)
	MHZ=100 SEED=1 syn/ooc/ooc.sh hdr_stage $(HDR_OOC) $(HDR_FILES) | tee $(HDR_OOC).txt
	grep -q "DP16KD *7 of" $(HDR_OOC).txt || { echo "hdr-ooc: FAIL, scratch RAMs are not seven DP16KD"; exit 1; }
	grep -q "^Fmax .*(PASS)" $(HDR_OOC).txt || { echo "hdr-ooc: FAIL, 100 MHz not met"; exit 1; }
	! grep -q "below the" $(HDR_OOC).txt || { echo "hdr-ooc: FAIL, 100 MHz not met"; exit 1; }
