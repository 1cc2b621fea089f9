# Build, test and sign-off targets of the vse block.

SHELL := /bin/bash
SIGNOFF_CORES ?= 8

# CI places without the placer's routability mode, which in the closure pass took seven rounds, each
# reverted, and ended short of its target; CI's checks judge constraints, taps, floorplan, scan and
# threshold voltages, not congestion. A sign-off run always places with it.
ifneq ($(filter ci,$(MAKECMDGOALS)),)
export VSE_CI_PLACE := 1
endif

include model/model.mk
include flow/flow.mk
-include flow/stages.mk
include scripts/views.mk
include scripts/checks.mk
include scripts/drc_cover.mk

.PHONY: ci ci-placed-checks front-end bench mutants coverage early signoff own-checks

# CI
# Front-end checks with mutants and coverage, the flow through global placement with its constraint, supply,
# floorplan and scan checks, the early sign-off on the placed database, and the own checks that
# need no routed layout, each also on its bad input.
# .ci/run makes it with six jobs, so the front-end checks run beside the flow, and the checks of the
# placed database beside each other.
ci: front-end flow-ci ci-checks-bad early check-floorplan-bad check-cases model-test \
  check-four-state check-four-state-bad check-workload check-workload-bad ci-placed-checks

# The scan and threshold-voltage checks read the globally placed database, and start as soon as it exists.
ci-placed-checks: $(GLOBAL_PLACE_STAMP)
	$(MAKE) check-vt check-vt-bad check-scan check-scan-bad CHECKS_DB=$(FLOW_CI_DB)

front-end:
	signoff run signoff/vse.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/front_end

bench:
	signoff run signoff/vse.toml -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/bench

mutants:
	signoff run signoff/vse.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

coverage:
	signoff run signoff/vse.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

early: $(PLACED_ODB) macro-liberty
	signoff run signoff/vse.toml -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff/early

# SIGN-OFF
# Every stage from the committed files, the sign-off command, then the project's own checks. Each runs
# even when another fails, and the target fails if any did. There is no flat timing check across a
# hierarchy, because the block is one flat netlist.
own-checks: check-four-state check-workload check-scan check-vt check-floorplan-final check-clock check-register-file \
  check-power-sources

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
signoff: final
	status=0; \
	signoff run signoff/vse.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/vse || status=1; \
	$(MAKE) -k own-checks CHECKS_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	exit $$status
