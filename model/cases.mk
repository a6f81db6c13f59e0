# REFERENCE MODEL AND TESTBENCH CASES

MODEL_PYTHON ?= python3 -B
CASES_DIR := tests/cases
CASES_SCRATCH := build/model/cases

.PHONY: cases model-test cases-check

cases:
	$(MODEL_PYTHON) model/make_cases.py --out $(CASES_DIR)

model-test:
	$(MODEL_PYTHON) -m unittest discover -s model

# The committed cases must match what the model gives now.
cases-check: model-test
	rm -rf $(CASES_SCRATCH)
	$(MODEL_PYTHON) model/make_cases.py --out $(CASES_SCRATCH) > /dev/null
	diff -r -q -x README.rst -x 'tile_*' $(CASES_SCRATCH) $(CASES_DIR)
