FSE_FILES := rtl/pkg/zstd_pkg.sv rtl/engine/fse_table.sv rtl/engine/fse_fetch.sv \
             rtl/engine/fse_decoder.sv
FSE_OOC   := $(BUILD)/fse2/ooc

.PHONY: fse-lint fse-ooc

fse-lint:
	verilator --lint-only -Wall tb/engine/lint.vlt $(FSE_FILES) --top-module fse_decoder

fse-ooc:
	MHZ=100 SEED=1 syn/ooc/ooc.sh fse_decoder $(FSE_OOC) $(FSE_FILES)
