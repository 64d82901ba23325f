DOCS_BUILD   := $(BUILD)/docs
DOCS_VECTORS := $(BUILD)/tbunit/vectors

.PHONY: docs-rates docs-test docs-measure

docs-rates:
	$(PYTHON) scripts/rate_bounds.py

docs-test:
	PYTHONPATH=model $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_rate_bounds.py

# loop rates and header-stage cycles with every frame buffer request granted and no stalls
docs-measure: $(BUILD)/tbunit/fse/fse_tb $(BUILD)/tbunit/hdr/hdr_tb $(DOCS_VECTORS)/stamp
	rm -rf $(DOCS_BUILD)/measure
	mkdir -p $(DOCS_BUILD)/measure
	for folder in $(DOCS_VECTORS)/of_* $(DOCS_VECTORS)/lengths_*; do \
	  name=$$(basename $$folder); \
	  for grant in 100 56; do \
	    timeout 300 $(BUILD)/tbunit/fse/fse_tb +vectors=$$folder +seed=1 +grant=$$grant +stall=0 \
	      > $(DOCS_BUILD)/measure/fse_$${name}_$$grant.log 2>&1 || exit 1; \
	    grep -q "^PASS" $(DOCS_BUILD)/measure/fse_$${name}_$$grant.log || exit 1; \
	    grep "^rate" $(DOCS_BUILD)/measure/fse_$${name}_$$grant.log | sed "s|^rate .*block|fse grant $$grant $$name block|"; \
	  done; \
	done
	for folder in $$(find $(DOCS_VECTORS) -mindepth 1 -maxdepth 1 -type d | sort); do \
	  name=$$(basename $$folder); \
	  timeout 300 $(BUILD)/tbunit/hdr/hdr_tb +vectors=$$folder +seed=1 +grant=100 +stall=0 \
	    > $(DOCS_BUILD)/measure/hdr_$$name.log 2>&1 || exit 1; \
	  grep -q "^PASS" $(DOCS_BUILD)/measure/hdr_$$name.log || exit 1; \
	  grep "^hdr-cycles" $(DOCS_BUILD)/measure/hdr_$$name.log | sed "s|^hdr-cycles .*block|hdr $$name block|"; \
	done | sort -t: -k2 -n | tail -n 5
