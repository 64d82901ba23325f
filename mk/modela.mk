.PHONY: model-test
model-test:
	PYTHONPATH=model $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_decoder.py tests/test_link.py
