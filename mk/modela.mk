MODEL_VECTORS := $(BUILD)/modela/vectors

.PHONY: model-test model-vectors
model-test:
	PYTHONPATH=model $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_decoder.py tests/test_link.py

model-vectors:
	rm -rf $(MODEL_VECTORS)
	test -n "$(wildcard tests/cases/*.zst)"
	for frame in tests/cases/*.zst; do \
	  PYTHONPATH=model $(PYTHON) scripts/trace_frame.py $$frame $(MODEL_VECTORS)/$$(basename $$frame .zst) || exit 1; \
	done
