# Reference model and the testbench cases generated from it, one set per DOPPLER_HYPS

PYTHON ?= python3
MODEL_SCRATCH ?= build/model

.PHONY: model-cases model-check model-check-selftest model-test model-delay

model-cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-check:
	$(PYTHON) model/gen_cases.py --check tests/cases

# A set written by the three-hypothesis generator, filed as the set for four, must be reported as
# a miss: exit status 1 and a MISS line for every case, with no traceback.
model-check-selftest:
	rm -rf $(MODEL_SCRATCH)/selftest
	$(PYTHON) model/gen_cases.py --hyps 3 --out $(MODEL_SCRATCH)/selftest > /dev/null
	mv $(MODEL_SCRATCH)/selftest/h3 $(MODEL_SCRATCH)/selftest/h4
	@$(PYTHON) model/gen_cases.py --check $(MODEL_SCRATCH)/selftest --hyps 4 > $(MODEL_SCRATCH)/selftest.log 2>&1; \
	status=$$?; \
	grep '^MISS\|^case check' $(MODEL_SCRATCH)/selftest.log; \
	cases=$$($(PYTHON) -c 'import sys; sys.path.insert(0, "model"); import gen_cases; print(len(gen_cases.CASES))'); \
	wrong=$$(grep -c '^MISS h4/[a-z0-9_]*: made for DOPPLER_HYPS 3$$' $(MODEL_SCRATCH)/selftest.log); \
	if [ $$status -eq 1 ] && [ $$wrong -eq $$cases ] && ! grep -q Traceback $(MODEL_SCRATCH)/selftest.log; then \
	    echo "model-check-selftest: PASS, the check reports $$wrong of $$cases cases made at the wrong count"; \
	else \
	    echo "model-check-selftest: FAIL, exit status $$status, $$wrong of $$cases cases reported at the wrong count"; \
	    exit 1; \
	fi

model-test:
	$(PYTHON) tests/model/test_model.py

model-delay:
	$(PYTHON) model/delay_error.py
