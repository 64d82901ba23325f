DOCS_BUILD   := $(BUILD)/docs
DOCS_VECTORS := $(BUILD)/tbunit/vectors

.PHONY: docs-rates docs-budgets docs-test docs-measure

docs-rates:
	$(PYTHON) scripts/rate_bounds.py

docs-budgets:
	$(PYTHON) scripts/rate_bounds.py --budgets doc/interface.rst

docs-test:
	PYTHONPATH=model $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_rate_bounds.py

# sequence rates of the rate cases at 4 and 16 KB and header-stage cycles of every vector set, with
# no stalls and every frame buffer request granted or 56% of them
docs-measure: $(BUILD)/tbunit/fse/fse_tb $(BUILD)/tbunit/hdr/hdr_tb $(DOCS_VECTORS)/stamp
	rm -rf $(DOCS_BUILD)/measure $(DOCS_BUILD)/measure.txt $(DOCS_BUILD)/vectors16
	mkdir -p $(DOCS_BUILD)/measure
	for frame in tests/cases/rate/*_16k.zst; do \
	  PYTHONPATH=model $(PYTHON) scripts/trace_frame.py $$frame $(DOCS_BUILD)/vectors16/$$(basename $$frame .zst) \
	    > /dev/null || exit 1; \
	done
	for folder in $(DOCS_VECTORS)/of_* $(DOCS_VECTORS)/lengths_* \
	              $(DOCS_BUILD)/vectors16/of_* $(DOCS_BUILD)/vectors16/lengths_*; do \
	  name=$$(basename $$folder); \
	  for grant in 100 56; do \
	    log=$(DOCS_BUILD)/measure/fse_$${name}_$$grant.log; \
	    timeout 300 $(BUILD)/tbunit/fse/fse_tb +vectors=$$folder +seed=1 +grant=$$grant +stall=0 > $$log 2>&1 \
	      && grep -q "^PASS" $$log || { echo "docs-measure: FAIL fse $$name grant $$grant"; exit 1; }; \
	    grep -q "^rate" $$log || { echo "docs-measure: no rate line for fse $$name grant $$grant"; exit 1; }; \
	    grep "^rate" $$log | sed "s|^rate .*block|fse grant $$grant $$name block|" >> $(DOCS_BUILD)/measure.txt; \
	  done; \
	done
	for folder in $$(find $(DOCS_VECTORS) $(DOCS_BUILD)/vectors16 -mindepth 1 -maxdepth 1 -type d | sort); do \
	  name=$$(basename $$folder); \
	  log=$(DOCS_BUILD)/measure/hdr_$$name.log; \
	  timeout 300 $(BUILD)/tbunit/hdr/hdr_tb +vectors=$$folder +seed=1 +grant=100 +stall=0 > $$log 2>&1 \
	    && grep -q "^PASS" $$log || { echo "docs-measure: FAIL hdr $$name"; exit 1; }; \
	  grep "^hdr-cycles" $$log | sed "s|^hdr-cycles .*block|hdr $$name block|" >> $(DOCS_BUILD)/measure.txt; \
	done
	grep "^hdr " $(DOCS_BUILD)/measure.txt | sort -t: -k2 -n | tail -n 5
	$(PYTHON) scripts/rate_bounds.py --no-families --measured $(DOCS_BUILD)/measure.txt > $(DOCS_BUILD)/rates.txt
	sed -n '/measured FSE/,$$p' $(DOCS_BUILD)/rates.txt
