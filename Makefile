# Build, test and sign-off targets of the vse block.

SHELL := /bin/bash
SIGNOFF_CORES ?= 8

include model/model.mk
include flow/flow.mk

.PHONY: ci lock bench mutants coverage early signoff check-floorplan

# CI: front-end checks, the flow through global placement, early sign-off
ci: lock-bench flow-ci early check-floorplan

lock-bench:
	signoff run signoff/vse.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ci_bench

bench:
	signoff run signoff/vse.toml -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/bench

mutants:
	signoff run signoff/vse.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

coverage:
	signoff run signoff/vse.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

early: $(PLACED_ODB)
	signoff run signoff/vse.toml -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: $(PLACED_ODB)
	python3 scripts/check_floorplan.py $(PLACED_ODB)

signoff: final
	signoff run signoff/vse.toml -j $(SIGNOFF_CORES)
