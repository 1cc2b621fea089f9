MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3

.PHONY: cases check-cases model-test

cases:
	cd $(MODEL_ROOT) && $(PYTHON) -m model.gen_cases tests/cases

# Only the generated case folders are compared; tests/cases also holds hand-written inputs.
check-cases:
	@scratch=$$(mktemp -d) && \
	cd $(MODEL_ROOT) && \
	$(PYTHON) -m model.gen_cases $$scratch && \
	status=0 && \
	for case in $$scratch/*; do \
	  diff -r -q tests/cases/$$(basename $$case) $$case || status=1; \
	done; \
	rm -rf $$scratch; \
	exit $$status

model-test:
	cd $(MODEL_ROOT) && $(PYTHON) -m unittest tests.test_vse_model
