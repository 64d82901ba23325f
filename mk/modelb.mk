CASES_FRESH := $(BUILD)/modelb/cases

.PHONY: cases cases-check generator-test

cases:
	PYTHONPATH=model $(PYTHON) scripts/gen_cases.py --out tests/cases

cases-check:
	rm -rf $(CASES_FRESH)
	PYTHONPATH=model $(PYTHON) scripts/gen_cases.py --out $(CASES_FRESH)
	diff -r -q -x README.rst tests/cases $(CASES_FRESH)

generator-test:
	PYTHONPATH=model $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_generator.py
