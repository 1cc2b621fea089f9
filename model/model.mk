MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3

.PHONY: cases check-cases model-test

cases:
	cd $(MODEL_ROOT) && $(PYTHON) -m model.gen_cases tests/cases

check-cases:
	@scratch=$$(mktemp -d) && \
	cd $(MODEL_ROOT) && \
	$(PYTHON) -m model.gen_cases $$scratch && \
	diff -r -q tests/cases $$scratch; \
	status=$$?; \
	rm -rf $$scratch; \
	exit $$status

model-test:
	cd $(MODEL_ROOT) && $(PYTHON) -m unittest tests.test_vse_model
