# BORDER COLOUR ECO
# Release 1.1's RTL, bench, model and cases stay as they are. The patches in eco/ apply to a copy under
# build/eco/src, whose patched model writes every case again there.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC_INPUTS := $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.py model/*.mk) \
  $(shell find tests -type f | sort)
ECO_SRC_HASH := $(call text_hash,$(call flow_hash,$(ECO_SRC_INPUTS)))
ECO_SRC_STAMP := $(ECO_BUILD)/stamps/src.$(ECO_SRC_HASH)

.PHONY: eco-src eco-cases-check eco-model-test eco-front-end

eco-src: $(ECO_SRC_STAMP)

$(ECO_SRC_STAMP):
	rm -rf $(ECO_SRC) $(ECO_BUILD)/stamps/src.*
	mkdir -p $(ECO_SRC) $(ECO_BUILD)/stamps
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && $(PYTHON) -m model.gen_cases tests/cases
	touch $@

# Every case of release 1.1 comes out of the patched model unchanged. The random case writes junk to
# 0x05, which release 1.1 ignores and release 1.2 takes as BORDER, so only its stimulus must be equal.
ECO_CASES_WRITING_BORDER := random

eco-cases-check: $(ECO_SRC_STAMP)
	status=0; \
	for folder in tests/cases/*/; do \
	  test -e $$folder/expected.hex || continue; \
	  cmp $$folder/stimulus.hex $(ECO_SRC)/$$folder/stimulus.hex || status=1; \
	  case " $(ECO_CASES_WRITING_BORDER) " in *" $$(basename $$folder) "*) continue;; esac; \
	  cmp $$folder/expected.hex $(ECO_SRC)/$$folder/expected.hex || status=1; \
	done; exit $$status

# The patched model's own unit tests.
eco-model-test: $(ECO_SRC_STAMP)
	cd $(ECO_SRC) && $(PYTHON) -m unittest tests.test_vse_model

eco-front-end: $(ECO_SRC_STAMP)
	signoff run signoff/vse_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/eco_front_end

# ECO FLOW
# The patched RTL is synthesised with release 1.1's settings; that netlist is what the ECO's equivalence
# check compares with. The change itself is inserted into release 1.1's final database by eco/insert.tcl,
# routed incrementally by eco/route.tcl, and finished by the flow's final stage in a work folder of its own.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/vse/base
ECO_LOGS := $(ECO_FLOW)/logs/asap7/vse/base
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_RTL = $(addprefix $(abspath .)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/design.json))
ECO_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(ECO_FLOW)) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  VSE_ECO=$(abspath eco)

# The detailed router holds the whole block whatever the size of the change: about 31 GB with 6 or 12
# threads, and a run with 12 beside a sign-off run ran the machine out of memory. Nothing large may run
# beside it. Each of its first two iterations took 14 minutes with 6 threads.
ECO_ROUTE_THREADS := 12

ECO_SYNTH_HASH := $(call text_hash,$(SYNTH_HASH) $(ECO_SRC_HASH))
ECO_INSERT_HASH := $(call text_hash,$(FINAL_HASH) $(call flow_hash,eco/insert.tcl))
ECO_ROUTE_HASH := $(call text_hash,$(ECO_INSERT_HASH) $(ECO_ROUTE_THREADS) $(call flow_hash,eco/route.tcl))
ECO_FINAL_HASH := $(call text_hash,$(ECO_ROUTE_HASH) $(call flow_hash,flow/final_spef.tcl flow/layer_rc.tcl))

ECO_SYNTH_STAMP := $(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH)
ECO_INSERT_STAMP := $(ECO_STAMPS)/insert.$(ECO_INSERT_HASH)
ECO_ROUTE_STAMP := $(ECO_STAMPS)/route.$(ECO_ROUTE_HASH)
ECO_FINAL_STAMP := $(ECO_STAMPS)/final.$(ECO_FINAL_HASH)

.PHONY: eco-synth eco-insert eco-route eco-final eco-clock-placed eco-clock-report

eco-synth: $(ECO_SYNTH_STAMP)
eco-insert: $(ECO_INSERT_STAMP)
eco-route: $(ECO_ROUTE_STAMP)
eco-final: $(ECO_FINAL_STAMP) macro-liberty

$(ECO_SYNTH_STAMP): $(ECO_SRC_STAMP)
	rm -f $(ECO_STAMPS)/synth.*
	$(ECO_ORFS) clean_synth VSE_RTL='$(ECO_RTL)'
	$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth DONT_USE_CELLS='$(SYNTH_DONT_USE)' VSE_RTL='$(ECO_RTL)'
	mkdir -p $(ECO_STAMPS) && touch $@

# The start is release 1.1's final database, with its constraints and scan chains.
$(ECO_INSERT_STAMP): | $(FINAL_STAMP)
	rm -f $(ECO_STAMPS)/insert.* $(ECO_STAMPS)/route.* $(ECO_STAMPS)/final.*
	mkdir -p $(ECO_RESULTS) $(ECO_STAMPS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_start.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_start.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/insert.tcl) RUN_LOG_NAME_STEM=5_eco_insert \
	  VSE_ECO_CHAINS_IN=$(abspath $(FLOW_BUILD)/scan_chains.txt) VSE_ECO_CHAINS_OUT=$(abspath $(ECO_FLOW)/scan_chains.txt) \
	  > /dev/null || { tail -n 30 $(ECO_LOGS)/5_eco_insert.log; exit 1; }
	grep '^ECO:' $(ECO_LOGS)/5_eco_insert.log
	$(call eco_clock_report,5_eco_placed,)
	touch $@

$(ECO_ROUTE_STAMP): | $(ECO_INSERT_STAMP)
	rm -f $(ECO_STAMPS)/route.* $(ECO_STAMPS)/final.*
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/route.tcl) RUN_LOG_NAME_STEM=5_eco_route NUM_CORES=$(ECO_ROUTE_THREADS) > /dev/null \
	  || { tail -n 30 $(ECO_LOGS)/5_eco_route.log; exit 1; }
	grep '^ECO:' $(ECO_LOGS)/5_eco_route.log
	touch $@

$(ECO_FINAL_STAMP): | $(ECO_ROUTE_STAMP)
	rm -f $(ECO_STAMPS)/final.*
	$(ECO_ORFS) do-finish do-gds
	$(call eco_clock_report,6_final,$(abspath $(ECO_RESULTS)/6_final.spef))
	touch $@

# CLOCK REPORT
# As the flow's, one corner a session, and strict: the placed ECO must meet the clock targets with
# placement parasitics before it is routed.
define eco_clock_report
	for corner in slow fast typical; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=clock_$(1)_$$corner \
	    CORNERS=$$corner VSE_CLOCK_STRICT=1 VSE_CLOCK_DB=$(abspath $(ECO_RESULTS)/$(1).odb) \
	    VSE_CLOCK_SDC=$(abspath $(ECO_RESULTS)/$(1).sdc) VSE_CLOCK_SPEF=$(2) \
	    VSE_CLOCK_REPORT=$(abspath $(ECO_FLOW)/clock_$(1)_$$corner.txt) > /dev/null; status=$$?; \
	  cat $(ECO_FLOW)/clock_$(1)_$$corner.txt; test $$status -eq 0 || exit 1; \
	done
endef

# SIGN-OFF OF THE ECO
# The ECO configuration's whole run, then the project's own checks on the ECO database and the patched
# RTL. Each runs even when another fails, and the target fails if any did.
ECO_DB := $(ECO_RESULTS)/6_final.odb
ECO_OWN_CHECKS := eco-check-four-state eco-check-workload eco-check-scan eco-check-vt eco-check-floorplan \
  eco-check-clock eco-check-register-file eco-check-power-sources

.PHONY: signoff-eco eco-own-checks $(ECO_OWN_CHECKS)

signoff-eco: eco-final eco-synth
	status=0; \
	signoff run signoff/vse_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/vse_eco || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status

eco-own-checks: $(ECO_OWN_CHECKS)

eco-check-four-state: $(ECO_SRC_STAMP)
	$(PYTHON) scripts/four_state.py --rtl $(ECO_SRC)/rtl --out $(ECO_CHECKS)/four_state

eco-check-workload: $(ECO_SRC_STAMP)
	$(PYTHON) scripts/workload_figures.py --rtl $(ECO_SRC)/rtl --out $(ECO_CHECKS)/workload

eco-check-scan:
	$(PYTHON) scripts/scan_shift.py --db $(ECO_DB) --chains $(ECO_FLOW)/scan_chains.txt --out $(ECO_CHECKS)/scan

eco-check-vt:
	$(PYTHON) scripts/vt_share.py --db $(ECO_DB)

eco-check-floorplan:
	$(CHECK_FLOORPLAN) --db $(ECO_DB) --chains $(ECO_FLOW)/scan_chains.txt

eco-check-clock:
	mkdir -p $(ECO_CHECKS)
	status=0; for corner in slow fast typical; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=check_clock_$$corner \
	    CORNERS=$$corner VSE_CLOCK_STRICT=1 VSE_CLOCK_DB=$(abspath $(ECO_DB)) \
	    VSE_CLOCK_SDC=$(abspath $(ECO_RESULTS)/6_final.sdc) VSE_CLOCK_SPEF=$(abspath $(ECO_RESULTS)/6_final.spef) \
	    VSE_CLOCK_REPORT=$(abspath $(ECO_CHECKS)/clock_$$corner.txt) || status=1; \
	done; exit $$status

eco-check-register-file:
	mkdir -p $(ECO_CHECKS)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/report.tcl) RUN_LOG_NAME_STEM=check_register_file \
	  VSE_REPORT_STAGE=6_final VSE_REPORT_SPEF=$(abspath $(ECO_RESULTS)/6_final.spef) \
	  VSE_REPORT_STRICT=1 VSE_REPORT=$(abspath $(ECO_CHECKS)/register_file.txt)

# The ECO keeps the supply grid, so the feed points written from its database equal the committed ones.
eco-check-power-sources:
	mkdir -p $(ECO_CHECKS)
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath scripts/power_sources.tcl) RUN_LOG_NAME_STEM=power_sources \
	  VSE_POWER_DB=$(abspath $(ECO_DB)) VSE_POWER_SOURCES=$(abspath $(ECO_CHECKS)/power_sources.toml) > /dev/null
	diff signoff/vse_power.toml $(ECO_CHECKS)/power_sources.toml

# PICTURE
eco-picture:
	openroad -no_init -no_splash -threads 2 -python -exit scripts/layout_picture.py $(ECO_DB) runs/vse.png
.PHONY: eco-picture
