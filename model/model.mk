# Reference model and the testbench cases generated from it

PYTHON ?= python3
MODEL_SCRATCH ?= build/model

.PHONY: model-cases model-check model-test model-delay

model-cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Regenerates into scratch and fails on any difference from the committed cases
model-check:
	rm -rf $(MODEL_SCRATCH)/cases
	$(PYTHON) model/gen_cases.py --out $(MODEL_SCRATCH)/cases
	diff -r -q tests/cases $(MODEL_SCRATCH)/cases

model-test:
	$(PYTHON) tests/model/test_model.py

model-delay:
	$(PYTHON) model/delay_error.py
