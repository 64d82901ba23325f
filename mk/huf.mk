HUF_BUILD := $(BUILD)/huf
HUF_VLT   := tb/engine/lint.vlt
HUF_FILES := rtl/pkg/zstd_pkg.sv rtl/engine/huf_pkg.sv rtl/engine/huf_step_ram.sv rtl/engine/huf_table_ram.sv \
             rtl/engine/huf_table_fill.sv rtl/engine/huf_length_select.sv rtl/engine/huf_pick8.sv \
             rtl/engine/huf_row_fifo.sv rtl/engine/huf_reader.sv \
             rtl/engine/huf_stream.sv rtl/engine/huf_decoder.sv
HUF_COMB_BUDGET := 3500

.PHONY: huf-lint huf-ooc huf-ooc-seeds huf-equiv huf-equiv-selftest

huf-lint:
	verilator --lint-only -Wall $(HUF_VLT) $(HUF_FILES) --top-module huf_decoder
	mkdir -p $(HUF_BUILD)
	yosys -q -l $(HUF_BUILD)/parse.log -p "read_slang $(HUF_FILES) --top huf_decoder; hierarchy -check -top huf_decoder"

# seed 1 is the committed seed; seeds 2 and 3 can run side by side with make -j2 huf-ooc-seeds
huf-ooc: huf-ooc-seed1
huf-ooc-seeds: huf-ooc-seed2 huf-ooc-seed3

# the step and symbol RAMs take 16 DP16KD, the symbol list 2 and the literal FIFOs 8, and every check is reported
# before the target fails
huf-ooc-seed%:
	rm -rf $(HUF_BUILD)/ooc-seed$*
	mkdir -p $(HUF_BUILD)/ooc-seed$*
	MHZ=100 SEED=$* syn/ooc/ooc.sh huf_decoder $(HUF_BUILD)/ooc-seed$* $(HUF_FILES) \
	  > $(HUF_BUILD)/ooc-seed$*/summary.txt || { cat $(HUF_BUILD)/ooc-seed$*/summary.txt; exit 1; }
	cat $(HUF_BUILD)/ooc-seed$*/summary.txt
	@out=$(HUF_BUILD)/ooc-seed$*; failed=0; \
	ebr=$$(awk '$$2 == "DP16KD" {print $$1}' $$out/utilization.txt | tail -1); \
	comb=$$(awk '$$1 == "TRELLIS_COMB" {print $$2}' $$out/summary.txt); \
	if [ "$$ebr" != 26 ]; then echo "huf-ooc seed $*: $${ebr:-no} DP16KD, expected 26"; failed=1; fi; \
	if grep -q "MULT18X18D" $$out/utilization.txt; then echo "huf-ooc seed $*: the decoder uses multipliers"; failed=1; fi; \
	if ! grep -q "(PASS)" $$out/summary.txt || grep -q "(FAIL)" $$out/summary.txt; then \
	  echo "huf-ooc seed $*: the decoder misses 100 MHz"; failed=1; fi; \
	if [ -z "$$comb" ] || [ "$$comb" -gt $(HUF_COMB_BUDGET) ]; then \
	  echo "huf-ooc seed $*: $${comb:-no} TRELLIS_COMB against a budget of $(HUF_COMB_BUDGET)"; failed=1; fi; \
	exit $$failed

# the hand-mapped cells of the Huffman stream against the plain RTL, which simulation runs
huf-equiv:
	rm -rf $(HUF_BUILD)/equiv
	syn/equiv/huf_stream.sh $(HUF_BUILD)/equiv || { tail -5 $(HUF_BUILD)/equiv/equiv.log; exit 1; }
	@grep -q "Equivalence successfully proven" $(HUF_BUILD)/equiv/status.txt
	@echo "huf-equiv: $$(grep -o '[0-9]* are proven' $(HUF_BUILD)/equiv/status.txt) of the Huffman stream's equivalence points"

# one carry cell half with a wrong LUT must fail the proof
huf-equiv-selftest:
	rm -rf $(HUF_BUILD)/equiv-selftest
	mkdir -p $(HUF_BUILD)/equiv-selftest
	sed 's/INIT1(16.h569A)/INIT1(16'"'"'h569E)/' rtl/engine/huf_stream.sv > $(HUF_BUILD)/equiv-selftest/huf_stream.sv
	! cmp -s rtl/engine/huf_stream.sv $(HUF_BUILD)/equiv-selftest/huf_stream.sv
	if syn/equiv/huf_stream.sh $(HUF_BUILD)/equiv-selftest $(HUF_BUILD)/equiv-selftest/huf_stream.sv; then \
	  echo "huf-equiv-selftest: a wrong carry cell LUT passed"; exit 1; fi
	grep -q "unproven \$$equiv cells" $(HUF_BUILD)/equiv-selftest/equiv.log
	@echo "huf-equiv-selftest: a wrong carry cell LUT fails the proof"
