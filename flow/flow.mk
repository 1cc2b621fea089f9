# FLOW SETTINGS
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/vse/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/vse/base
FLOW_THREADS := 12

# The platform overwrites DONT_USE_CELLS from the design configuration, so the list goes on the command line.
# DFFHQx4 has no scan twin. Buffers and inverters stay out of SLVT, which keeps SLVT within its share.
# Synthesis maps no scan flop; the floorplan swaps each flop for its SDFH twin of the same drive. From the
# floorplan on, repair may size an SDFH up or down: every SDFH came out at x1 and the register-file loop
# starts at an SDFHx1 with nine loads (176 ps output edge, run record "Closure pass").
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL

# ORFS steps of one call run in order, even when this make runs with several jobs.
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(VSE_CI_PLACE),GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1) \
  $(if $(VSE_RTL),VSE_RTL='$(abspath $(VSE_RTL))')

# CONTENT STAMPS
# The checkout is laid anew for every run, so stages are keyed by the hash of their inputs, never by dates.
flow_hash = $(firstword $(shell cat $(sort $(1)) /dev/null | sha256sum))
text_hash = $(firstword $(shell printf '%s' '$(1)' | sha256sum))

FLOW_TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null) $(FLOW_HOME)
FLOW_SOURCES := $(or $(VSE_RTL),$(wildcard rtl/*.sv rtl/*.svh rtl/*.v)) $(wildcard design.json)
FLOW_COMMON := flow/config.mk

SYNTH_HASH := $(call text_hash,$(FLOW_TOOLS) $(SYNTH_DONT_USE) $(call flow_hash,$(FLOW_SOURCES) $(FLOW_COMMON) flow/vse_func.sdc flow/vse_flow.sdc flow/synth_keep.tcl))
FLOORPLAN_HASH := $(call text_hash,$(SYNTH_HASH) $(FLOW_DONT_USE) $(call flow_hash,flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/supply_pins.tcl))
GLOBAL_PLACE_HASH := $(call text_hash,$(strip $(FLOORPLAN_HASH) $(VSE_CI_PLACE) $(call flow_hash,flow/scan_stitch.tcl)))
PLACE_HASH := $(call text_hash,$(GLOBAL_PLACE_HASH) $(call flow_hash,flow/place_repair.tcl flow/port_buffers.tcl flow/region_members.tcl))

SYNTH_STAMP := $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
GLOBAL_PLACE_STAMP := $(FLOW_STAMPS)/global_place.$(GLOBAL_PLACE_HASH)
PLACE_STAMP := $(FLOW_STAMPS)/place.$(PLACE_HASH)

# STAGES
.PHONY: synth floorplan global-place place flow-ci flow-report check-floorplan check-floorplan-bad

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
global-place: $(GLOBAL_PLACE_STAMP)
place: $(PLACE_STAMP)

$(SYNTH_STAMP):
	rm -f $(FLOW_STAMPS)/*
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth DONT_USE_CELLS='$(SYNTH_DONT_USE)'
	mkdir -p $(FLOW_STAMPS) && touch $@

# The floorplan script places and fixes every macro and pin, so the stock macro placer, the placement
# without pins and the pin placer would each only read and write the database: they are copies here.
# Run as stock steps on this floorplan, the first two wrote databases equal to their inputs byte for
# byte (run record "CI time"). The CI layout check fails on a macro that is not fixed, and the
# floorplan check on a pin off its edge.
$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(FLOW_STAMPS)/floorplan.* $(FLOW_STAMPS)/global_place.* $(FLOW_STAMPS)/place.*
	$(ORFS) clean_floorplan
	$(ORFS) do-2_1_floorplan
	cp $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

$(GLOBAL_PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(FLOW_STAMPS)/global_place.* $(FLOW_STAMPS)/place.*
	$(ORFS) clean_place
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	touch $@

$(PLACE_STAMP): | $(GLOBAL_PLACE_STAMP)
	rm -f $(FLOW_STAMPS)/place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Stand-ins until the back-end stages are written in flow/stages.mk.
ifeq ($(wildcard flow/stages.mk),)
cts route final:
	@echo "flow: the $@ stage is not written yet" >&2
	@false
endif

# REPORTS
flow-report: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report.tcl) VSE_REPORT=$(abspath $(FLOW_BUILD)/place_report.txt)

# CI
# Synthesis through global placement, stopping on an unconstrained endpoint, an unmatched constraint,
# an illegal macro or an unconnected supply. PLACED_ODB is the legalised copy, which the supply grid
# check, the floorplan check and the early sign-off run read. The sessions that read the same database
# run side by side.
FLOW_CI_DB := $(abspath $(FLOW_RESULTS)/3_3_place_gp.odb)
PLACED_ODB := $(FLOW_BUILD)/ci_legalised.odb
CI_CHECK = $(ORFS) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl)

.PHONY: ci-func ci-shift ci-grid-VDD ci-grid-VSS

$(PLACED_ODB): $(GLOBAL_PLACE_STAMP)
	rm -f $@ $@.tmp
	$(CI_CHECK) RUN_LOG_NAME_STEM=ci_layout VSE_DB=$(FLOW_CI_DB) VSE_CHECK_LAYOUT=$(abspath $@.tmp)
	mv $@.tmp $@

ci-func: $(GLOBAL_PLACE_STAMP)
	$(CI_CHECK) RUN_LOG_NAME_STEM=ci_func VSE_DB=$(FLOW_CI_DB) VSE_CHECK_SDC=$(abspath flow/vse_func.sdc) \
	  VSE_CHECK_ENDPOINTS=1

ci-shift: $(GLOBAL_PLACE_STAMP)
	$(CI_CHECK) RUN_LOG_NAME_STEM=ci_shift VSE_DB=$(FLOW_CI_DB) VSE_CHECK_SDC=$(abspath flow/vse_shift.sdc) \
	  VSE_CHECK_ENDPOINTS=

# Each supply net's grid check takes about a minute, so the two run side by side.
ci-grid-VDD ci-grid-VSS: ci-grid-%: $(PLACED_ODB)
	$(CI_CHECK) RUN_LOG_NAME_STEM=ci_grid_$* VSE_DB=$(abspath $(PLACED_ODB)) VSE_CHECK_GRID=$*

flow-ci: ci-func ci-shift ci-grid-VDD ci-grid-VSS
	$(CHECK_FLOORPLAN) --db $(PLACED_ODB) --chains $(FLOW_BUILD)/scan_chains.txt

# The bad cases: the functional constraints without the output delays of s_axis_tready and with a
# constraint on a port that does not exist, and the legalised copy without one VDD rail. Each check
# must fail on exactly its fault.
CI_BAD := $(FLOW_BUILD)/ci_bad
.PHONY: ci-checks-bad ci-func-bad ci-grid-bad
ci-checks-bad: ci-func-bad ci-grid-bad

ci-func-bad: $(GLOBAL_PLACE_STAMP)
	rm -rf $(CI_BAD)/func && mkdir -p $(CI_BAD)/func
	sed -e '/set_output_delay .*s_axis_tready/d' flow/vse_func.sdc > $(CI_BAD)/func/func.sdc
	echo 'set_false_path -to [get_ports no_such_port]' >> $(CI_BAD)/func/func.sdc
	test $$(diff flow/vse_func.sdc $(CI_BAD)/func/func.sdc | grep -c '^[<>]') -eq 3
	$(CI_CHECK) RUN_LOG_NAME_STEM=ci_func_bad VSE_DB=$(FLOW_CI_DB) VSE_CHECK_SDC=$(abspath $(CI_BAD)/func/func.sdc) \
	  VSE_CHECK_ENDPOINTS=1 > $(CI_BAD)/func/check.log 2>&1; test $$? -ne 0
	grep '^CHECK FAIL: constraint matches nothing: get_ports no_such_port$$' $(CI_BAD)/func/check.log
	grep '^CHECK FAIL: unconstrained endpoints: s_axis_tready$$' $(CI_BAD)/func/check.log
	test $$(grep -c '^CHECK FAIL' $(CI_BAD)/func/check.log) -eq 2

ci-grid-bad: $(PLACED_ODB)
	rm -rf $(CI_BAD)/grid && mkdir -p $(CI_BAD)/grid
	openroad -no_init -no_splash -threads 4 -python -exit tests/cases/faults/cut_rail.py $(PLACED_ODB) $(CI_BAD)/grid/vse.odb
	$(CI_CHECK) RUN_LOG_NAME_STEM=ci_grid_bad VSE_DB=$(abspath $(CI_BAD)/grid/vse.odb) VSE_CHECK_GRID=VDD \
	  > $(CI_BAD)/grid/check.log 2>&1; test $$? -ne 0
	grep '^CHECK FAIL: supply VDD: ' $(CI_BAD)/grid/check.log
	test $$(grep -c '^CHECK FAIL' $(CI_BAD)/grid/check.log) -eq 1

# FLOORPLAN CHECK
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --config flow/config.mk
FLOW_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef fakeram7_64x256.lef fakeram7_2048x39.lef fakeram7_256x256.lef)

check-floorplan: place
	$(CHECK_FLOORPLAN) --db $(FLOW_RESULTS)/3_place.odb --chains $(FLOW_BUILD)/scan_chains.txt

# The bad case narrows the line-buffer channel and puts a source pin on the east edge, and the
# check must fail on exactly those.
check-floorplan-bad:
	mkdir -p $(FLOW_BUILD)
	$(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad/vse_bad.def $(addprefix --lef ,$(FLOW_LEFS)) \
	  > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(FLOW_BUILD)/check_floorplan_bad.log
	grep -q 'line-buffer channel 8.61 um' $(FLOW_BUILD)/check_floorplan_bad.log
	grep -q '1 pins off their edge' $(FLOW_BUILD)/check_floorplan_bad.log
	test $$(grep -c '^FAIL' $(FLOW_BUILD)/check_floorplan_bad.log) -eq 2
