# HAND-OFF VIEWS
# GDS, abstract, netlist, parasitics, constraints and a timing model for each corner and mode, written from
# a final database and read back before the manifest is written. Include this after flow/stages.mk.
VIEWS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow

# The final database of the flow, unless one is given. A given database runs no stage of the flow, and
# its GDS and SPEF are taken from beside it unless those are given too.
ifeq ($(origin VIEWS_DB),undefined)
VIEWS_DB := build/flow/results/asap7/vse/base/6_final.odb
VIEWS_FLOW := $(FINAL_STAMP)
endif
VIEWS_GDS ?= $(dir $(VIEWS_DB))6_final.gds
VIEWS_SPEF ?= $(dir $(VIEWS_DB))6_final.spef

VIEWS_OUT ?= build/views
VIEWS_WORK ?= $(VIEWS_OUT).work
VIEWS_CORNERS ?= ss ff tt
VIEWS_JOBS ?= 2
VIEWS_THREADS ?= 2
# Largest difference (ps) between a model's arc and the block's own timing with OCV, half of the 10 ps hold
# margin that the flow keeps (HOLD_SLACK_MARGIN), so that an error of the views can't use it up.
VIEWS_LIMIT ?= 5
# Corners whose views serve the top's hold check and carry the early clock-to-output arc. The others
# serve setup and carry the late one. Every view carries the OCV derates of the mode's SDC.
VIEWS_HOLD_CORNERS ?= ff

VIEWS_SCRIPTS := $(abspath scripts/views)
VIEWS_ABSTRACT := $(VIEWS_WORK)/abstract.done
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/vse_$(corner).lib $(VIEWS_OUT)/vse_shift_$(corner).lib)
VIEWS_COMPARE := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/compare_$(corner).txt)
VIEWS_COPIES := $(addprefix $(VIEWS_OUT)/,vse.gds vse.spef vse_func.sdc vse_shift.sdc)

# One OpenROAD session of ORFS: the script, the name of its log and the settings. Logs stay under
# VIEWS_WORK, and views_run shows the end of the log on a failure.
views_corner = $(patsubst ss,slow,$(patsubst ff,fast,$(patsubst tt,typical,$(1))))
views_arrival = $(if $(filter $(1),$(VIEWS_HOLD_CORNERS)),early,late)
views_log = $(abspath $(VIEWS_WORK))/orfs/logs/asap7/vse/base/$(1).log
define views_orfs
$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(VIEWS_WORK))/orfs NUM_CORES=$(VIEWS_THREADS) \
  run RUN_SCRIPT=$(VIEWS_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null
endef
views_run = $(call views_orfs,$(1),$(2),$(3)) || { tail -n 20 $(call views_log,$(2)); exit 1; }

.PHONY: views views-bad

views: | $(VIEWS_FLOW)
	test -s $(VIEWS_DB) && test -s $(VIEWS_GDS) && test -s $(VIEWS_SPEF)
	rm -rf $(VIEWS_OUT) $(VIEWS_WORK)
	mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) -j$(VIEWS_JOBS) VIEWS_DB=$(VIEWS_DB) VIEWS_GDS=$(VIEWS_GDS) \
	  VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) $(VIEWS_OUT)/manifest.txt
	cat $(VIEWS_OUT)/manifest.txt

# CONSTRAINTS
$(VIEWS_OUT)/vse_%.sdc: flow/vse_%.sdc
	cp $< $@

$(VIEWS_WORK)/%_views.sdc: flow/vse_%.sdc
	python3 scripts/views/views_sdc.py $< $@ --derates $(VIEWS_WORK)/$*_derates.sdc

# LAYOUT, ABSTRACT, NETLIST AND PARASITICS
$(VIEWS_OUT)/vse.gds: $(VIEWS_GDS)
	cp $< $@

$(VIEWS_OUT)/vse.spef: $(VIEWS_SPEF)
	cp $< $@

$(VIEWS_ABSTRACT):
	$(call views_run,write_abstract,views_abstract,VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
	  VIEWS_PORTS=$(abspath $(VIEWS_WORK))/ports.txt)
	touch $@

# TIMING MODELS AND THEIR READ-BACK
# For each corner and mode: the nominal model and the port timing by edge, the model moved to the
# block's timing with OCV and to the corner's clock-to-output arc, the block's own port timing from the
# netlist and SPEF in sta, and the model's port timing in a top that holds one instance of the block,
# with the abstract.
define views_timing
$(VIEWS_OUT)/$(3).lib: $(VIEWS_WORK)/$(2)_views.sdc
	$$(call views_run,write_model,model_$(1)_$(2),CORNERS=$(call views_corner,$(1)) \
	  VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) VIEWS_SDC=$(abspath $(VIEWS_WORK))/$(2)_views.sdc \
	  VIEWS_DERATES=$(abspath $(VIEWS_WORK))/$(2)_derates.sdc VIEWS_LIBERTY=$(abspath $(VIEWS_WORK))/$(3)_nominal.lib \
	  VIEWS_LIBRARY=$(3) VIEWS_EDGES=$(abspath $(VIEWS_WORK))/edges_$(1)_$(2).txt \
	  VIEWS_EDGES_OCV=$(abspath $(VIEWS_WORK))/edges_$(1)_$(2)_ocv.txt \
	  VIEWS_LIBERTY_LIST=$(abspath $(VIEWS_WORK))/liberty_$(1)_$(2).txt)
	python3 scripts/views/derate_model.py $(VIEWS_WORK)/$(3)_nominal.lib $(VIEWS_WORK)/edges_$(1)_$(2).txt \
	  $(VIEWS_WORK)/edges_$(1)_$(2)_ocv.txt --derates $(VIEWS_WORK)/$(2)_derates.sdc --arrival $(call views_arrival,$(1)) \
	  --out $$@.tmp
	mv $$@.tmp $$@

$(VIEWS_WORK)/block_$(1)_$(2).txt: $(VIEWS_OUT)/$(3).lib $(VIEWS_ABSTRACT) $(VIEWS_OUT)/vse.spef
	VIEWS_LIBERTY_LIST=$(VIEWS_WORK)/liberty_$(1)_$(2).txt VIEWS_NETLIST=$(VIEWS_OUT)/vse.v \
	  VIEWS_SPEF=$(VIEWS_OUT)/vse.spef VIEWS_SDC=$(VIEWS_WORK)/$(2)_views.sdc VIEWS_DERATES=$(VIEWS_WORK)/$(2)_derates.sdc \
	  VIEWS_REPORT=$$@.tmp VIEWS_OCV_REPORT=$(VIEWS_WORK)/block_$(1)_$(2)_ocv.txt \
	  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views/block_timing.tcl \
	  > $(VIEWS_WORK)/block_$(1)_$(2).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/block_$(1)_$(2).log; exit 1; }
	mv $$@.tmp $$@

$(VIEWS_WORK)/model_$(1)_$(2).txt: $(VIEWS_OUT)/$(3).lib $(VIEWS_ABSTRACT)
	$$(call views_run,read_back,read_back_$(1)_$(2),VIEWS_LEF=$(abspath $(VIEWS_OUT))/vse.lef \
	  VIEWS_LIBERTY=$(abspath $(VIEWS_OUT))/$(3).lib VIEWS_PORTS=$(abspath $(VIEWS_WORK))/ports.txt \
	  VIEWS_SDC=$(abspath $(VIEWS_WORK))/$(2)_views.sdc VIEWS_TOP=$(abspath $(VIEWS_WORK))/top_$(1)_$(2).v \
	  VIEWS_REPORT=$(abspath $(VIEWS_WORK))/model_$(1)_$(2).txt)
	grep '^VIEWS' $(call views_log,read_back_$(1)_$(2))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_timing,$(corner),func,vse_$(corner))) \
  $(eval $(call views_timing,$(corner),shift,vse_shift_$(corner))))

$(VIEWS_OUT)/compare_%.txt: $(VIEWS_WORK)/model_%_func.txt $(VIEWS_WORK)/block_%_func.txt \
  $(VIEWS_WORK)/model_%_shift.txt $(VIEWS_WORK)/block_%_shift.txt
	python3 scripts/views/compare.py --corner $* --arrival $(call views_arrival,$*) --limit $(VIEWS_LIMIT) --out $@.tmp \
	  --mode func $(VIEWS_WORK)/model_$*_func.txt $(VIEWS_WORK)/block_$*_func.txt $(VIEWS_WORK)/block_$*_func_ocv.txt \
	  --mode shift $(VIEWS_WORK)/model_$*_shift.txt $(VIEWS_WORK)/block_$*_shift.txt $(VIEWS_WORK)/block_$*_shift_ocv.txt
	mv $@.tmp $@

# MANIFEST
$(VIEWS_OUT)/manifest.txt: $(VIEWS_COPIES) $(VIEWS_ABSTRACT) $(VIEWS_MODELS) $(VIEWS_COMPARE)
	cd $(VIEWS_OUT) && for file in $$(ls | grep -v '^manifest.txt$$'); do \
	  printf '%-20s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	done > $(abspath $(VIEWS_WORK))/manifest.txt && mv $(abspath $(VIEWS_WORK))/manifest.txt manifest.txt

# BAD VIEWS
# Copies of the SS abstract and functional model: the abstract without m_axis_tdata[5], the model with
# the setup of s_axis_tvalid 20 ps later, and the model cut in half. The read-back must fail on the
# pin, the comparison on the setup and on the pin's two arrivals, which the top then lacks, and the
# cut model must stop the read-back before any timing. The FF functional model is also made with the
# late clock-to-output arc, as in release 1.1 but with the derates. Its setup, hold and late arrival
# are right, so it passes a comparison of those, and only the early arrival must fail, on every
# output with an arc.
VIEWS_BAD := $(VIEWS_WORK)/bad

views-bad: | $(VIEWS_OUT)/manifest.txt
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	python3 scripts/views/bad_views.py --lef $(VIEWS_OUT)/vse.lef --liberty $(VIEWS_OUT)/vse_ss.lib --out $(VIEWS_BAD)
	! $(call views_orfs,read_back,read_back_bad,VIEWS_LEF=$(abspath $(VIEWS_BAD))/vse.lef \
	  VIEWS_LIBERTY=$(abspath $(VIEWS_BAD))/vse_ss.lib VIEWS_PORTS=$(abspath $(VIEWS_WORK))/ports.txt \
	  VIEWS_SDC=$(abspath $(VIEWS_WORK))/func_views.sdc VIEWS_TOP=$(abspath $(VIEWS_BAD))/top.v \
	  VIEWS_REPORT=$(abspath $(VIEWS_BAD))/model_ss_func.txt)
	grep '^VIEWS ERROR' $(call views_log,read_back_bad)
	test "$$(grep '^VIEWS ERROR' $(call views_log,read_back_bad))" = 'VIEWS ERROR: LEF has no pin m_axis_tdata[5]'
	! python3 scripts/views/compare.py --corner ss --arrival late --limit $(VIEWS_LIMIT) --out $(VIEWS_BAD)/compare_ss.txt \
	  --mode func $(VIEWS_BAD)/model_ss_func.txt $(VIEWS_WORK)/block_ss_func.txt $(VIEWS_WORK)/block_ss_func_ocv.txt \
	  > /dev/null
	grep '^VIEWS' $(VIEWS_BAD)/compare_ss.txt
	grep -q '^VIEWS ERROR: func: s_axis_tvalid setup (max) differs by +20.00 ps' $(VIEWS_BAD)/compare_ss.txt
	test $$(grep -c '^VIEWS ERROR: func: the model has no arrival for m_axis_tdata\[5\]' $(VIEWS_BAD)/compare_ss.txt) -eq 2
	test $$(grep -c '^VIEWS ERROR' $(VIEWS_BAD)/compare_ss.txt) -eq 3
	! $(call views_orfs,read_back,read_back_cut,VIEWS_LEF=$(abspath $(VIEWS_OUT))/vse.lef \
	  VIEWS_LIBERTY=$(abspath $(VIEWS_BAD))/vse_ss_cut.lib VIEWS_PORTS=$(abspath $(VIEWS_WORK))/ports.txt \
	  VIEWS_SDC=$(abspath $(VIEWS_WORK))/func_views.sdc VIEWS_TOP=$(abspath $(VIEWS_BAD))/top_cut.v \
	  VIEWS_REPORT=$(abspath $(VIEWS_BAD))/model_cut.txt)
	grep -m 1 'Error' $(call views_log,read_back_cut)
	test ! -e $(VIEWS_BAD)/model_cut.txt
	python3 scripts/views/derate_model.py $(VIEWS_WORK)/vse_ff_nominal.lib $(VIEWS_WORK)/edges_ff_func.txt \
	  $(VIEWS_WORK)/edges_ff_func_ocv.txt --derates $(VIEWS_WORK)/func_derates.sdc --arrival late \
	  --out $(VIEWS_BAD)/vse_ff.lib
	$(call views_run,read_back,read_back_bad_ff,VIEWS_LEF=$(abspath $(VIEWS_OUT))/vse.lef \
	  VIEWS_LIBERTY=$(abspath $(VIEWS_BAD))/vse_ff.lib VIEWS_PORTS=$(abspath $(VIEWS_WORK))/ports.txt \
	  VIEWS_SDC=$(abspath $(VIEWS_WORK))/func_views.sdc VIEWS_TOP=$(abspath $(VIEWS_BAD))/top_ff.v \
	  VIEWS_REPORT=$(abspath $(VIEWS_BAD))/model_ff_func.txt)
	python3 scripts/views/compare.py --corner ff --arrival late --limit $(VIEWS_LIMIT) --out $(VIEWS_BAD)/compare_ff_late.txt \
	  --mode func $(VIEWS_BAD)/model_ff_func.txt $(VIEWS_WORK)/block_ff_func.txt $(VIEWS_WORK)/block_ff_func_ocv.txt \
	  > /dev/null
	grep '^VIEWS' $(VIEWS_BAD)/compare_ff_late.txt
	! python3 scripts/views/compare.py --corner ff --arrival early --limit $(VIEWS_LIMIT) --out $(VIEWS_BAD)/compare_ff.txt \
	  --mode func $(VIEWS_BAD)/model_ff_func.txt $(VIEWS_WORK)/block_ff_func.txt $(VIEWS_WORK)/block_ff_func_ocv.txt \
	  > /dev/null
	grep '^VIEWS ERROR: func: m_axis_tvalid arrival (min) differs by +' $(VIEWS_BAD)/compare_ff.txt
	test $$(grep -c '^VIEWS ERROR: func: .* arrival (min) differs by +' $(VIEWS_BAD)/compare_ff.txt) -eq \
	  $$(awk '$$1 == "func" && $$2 == "min" && $$3 == "arrival" {print $$4}' $(VIEWS_BAD)/compare_ff.txt)
	test $$(grep -c '^VIEWS ERROR' $(VIEWS_BAD)/compare_ff.txt) -eq \
	  $$(grep -c '^VIEWS ERROR: func: .* arrival (min) differs by +' $(VIEWS_BAD)/compare_ff.txt)
