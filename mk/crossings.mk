CROSSINGS_BUILD := $(BUILD)/crossings
CROSSINGS_JSON  := $(CROSSINGS_BUILD)/design.json

.PHONY: crossings

# the design as elaborated and flattened, before any mapping, so each synchronizer keeps its names
# (mk/txtop.mk, which sets TOP_SOURCES, is read after this file)
$(CROSSINGS_JSON): $(wildcard rtl/*/*.sv)
	mkdir -p $(CROSSINGS_BUILD)
	test -f $(ECP5_CELLS)
	rm -f $@
	yosys -q -l $(CROSSINGS_BUILD)/yosys.log -p "read_slang -v $(ECP5_CELLS) $(TOP_SOURCES) --top zstd_offload_top; \
	  hierarchy -check -top zstd_offload_top; proc; flatten; opt; write_json $@.partial"
	mv $@.partial $@

# the check must refuse a planted gate, an unlisted path, a missing row and an unparsed row first
crossings: $(CROSSINGS_JSON)
	$(PYTHON) scripts/check_crossings.py $(CROSSINGS_JSON) --selftest $(CROSSINGS_BUILD)/selftest
	$(PYTHON) scripts/check_crossings.py $(CROSSINGS_JSON)
