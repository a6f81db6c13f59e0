# REFERENCE MODEL AND TESTBENCH CASES

MODEL_PYTHON ?= python3 -B
CASES_DIR := tests/cases
CASES_SCRATCH = $(BUILD)/model/cases

.PHONY: cases model-test cases-check prior-search word-backlog

cases:
	$(MODEL_PYTHON) model/make_cases.py --out $(CASES_DIR)

model-test:
	$(MODEL_PYTHON) -m unittest discover -s model

# The committed cases must match what the model gives now.
cases-check: model-test
	rm -rf $(CASES_SCRATCH)
	$(MODEL_PYTHON) model/make_cases.py --out $(CASES_SCRATCH) > /dev/null
	diff -r -q -x README.rst -x 'tile_*' $(CASES_SCRATCH) $(CASES_DIR)

# Largest error of the 8-bit prior, searched over sequences of frames for each DECAY ceiling.
prior-search:
	$(MODEL_PYTHON) model/prior_error.py

# Peak words waiting ahead of each FIFO write port, with a store of no limit before it.
word-backlog:
	$(MODEL_PYTHON) model/word_backlog.py
