# BACK-END STAGES
# Clock tree, routing, ECO and final database, keyed like the stages of flow.mk.
MACRO_LIBERTY := build/macros

# The tree builder may use the SLVT buffers that the rest of the flow leaves alone.
CTS_DONT_USE := $(filter-out BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL,$(FLOW_DONT_USE))

CTS_HASH := $(call text_hash,$(PLACE_HASH) $(CTS_DONT_USE) $(call flow_hash,flow/backend.mk flow/cts_trunk.tcl flow/cts_gates.tcl flow/cts_repair.tcl flow/region_legalise.tcl))
GLOBAL_ROUTE_HASH := $(call text_hash,$(CTS_HASH) $(call flow_hash,flow/route_global.tcl))
ROUTE_HASH := $(call text_hash,$(GLOBAL_ROUTE_HASH) $(call flow_hash,flow/route_decap.tcl flow/route_keepout_end.tcl flow/v1_keepout.tcl))
# The ECO's margins (ps) over the extracted slack of each corner, below which it repairs.
VSE_ECO_SETUP_MARGIN ?= 5
VSE_ECO_HOLD_MARGIN ?= 5
# The clock slew (ps) at SS that every register and gate clock pin is held under, for 60 ps at TT.
VSE_ECO_CLOCK_SLEW ?= 70
# Port registers further than this (ps) before the mean flop arrival at SS get a delay buffer, for 25 ps.
VSE_ECO_PORT_EARLY ?= 23
ECO_HASH := $(call text_hash,$(ROUTE_HASH) $(VSE_ECO_SETUP_MARGIN) $(VSE_ECO_HOLD_MARGIN) $(VSE_ECO_CLOCK_SLEW) $(VSE_ECO_PORT_EARLY) \
  $(call flow_hash,flow/eco_extract.tcl flow/eco.tcl flow/layer_rc.tcl flow/v1_keepout.tcl))
FINAL_HASH := $(call text_hash,$(ECO_HASH) $(call flow_hash,flow/final_spef.tcl flow/layer_rc.tcl))

CTS_STAMP := $(FLOW_STAMPS)/cts.$(CTS_HASH)
GLOBAL_ROUTE_STAMP := $(FLOW_STAMPS)/global_route.$(GLOBAL_ROUTE_HASH)
ROUTE_STAMP := $(FLOW_STAMPS)/route.$(ROUTE_HASH)
ECO_STAMP := $(FLOW_STAMPS)/eco.$(ECO_HASH)
FINAL_STAMP := $(FLOW_STAMPS)/final.$(FINAL_HASH)

.PHONY: cts global-route route eco final clock-report macro-liberty power-sources check-power-sources picture \
  check-floorplan-final

cts: $(CTS_STAMP)
global-route: $(GLOBAL_ROUTE_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
final: $(FINAL_STAMP) macro-liberty

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(FLOW_STAMPS)/cts.* $(FLOW_STAMPS)/global_route.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/final.*
	$(ORFS) clean_cts
	$(ORFS) do-cts DONT_USE_CELLS='$(CTS_DONT_USE)'
	$(call clock_report,4_cts)
	touch $@

$(GLOBAL_ROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(FLOW_STAMPS)/global_route.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/final.*
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	touch $@

$(ROUTE_STAMP): | $(GLOBAL_ROUTE_STAMP)
	rm -f $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/final.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FINAL_STAMP): | $(ECO_STAMP)
	rm -f $(FLOW_STAMPS)/final.*
	$(ORFS) do-finish do-gds
	$(call clock_report,6_final,$(abspath $(FLOW_RESULTS)/6_final.spef))
	touch $@

# ECO
# Timing repair on the extracted, routed database and incremental routing of what changed. It reads the
# filled database of the route stage and writes 5_eco.odb, which the final stage takes as 5_route.odb,
# unless the patch is rejected.
# Extraction runs in a session of its own, because extract_parasitics drops the router's patches from
# the database in memory, and the incremental route then reported over a million violations on nets
# that it did not touch (run record "Routed block and the first whole sign-off run").
$(ECO_STAMP): | $(ROUTE_STAMP)
	rm -f $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/final.*
	rm -f $(FLOW_RESULTS)/5_eco.odb $(FLOW_RESULTS)/5_eco.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract > /dev/null
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  VSE_ECO_SETUP_MARGIN=$(VSE_ECO_SETUP_MARGIN) VSE_ECO_HOLD_MARGIN=$(VSE_ECO_HOLD_MARGIN) \
	  VSE_ECO_CLOCK_SLEW=$(VSE_ECO_CLOCK_SLEW) VSE_ECO_PORT_EARLY=$(VSE_ECO_PORT_EARLY) > /dev/null
	grep '^ECO:' $(FLOW_LOGS)/5_4_eco.log
	grep -q '^ECO: \(patch taken\|patch rejected\|both corners meet\)' $(FLOW_LOGS)/5_4_eco.log
	if [ -s $(FLOW_RESULTS)/5_eco.odb ]; then \
	  cp $(FLOW_RESULTS)/5_eco.odb $(FLOW_RESULTS)/5_route.odb && cp $(FLOW_RESULTS)/5_eco.sdc $(FLOW_RESULTS)/5_route.sdc; \
	else \
	  cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb && cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc; \
	fi
	touch $@

# CLOCK REPORT
# One session a corner, each with only that corner loaded, as sign-off times them. The arguments are the
# stage and, once routed, its SPEF.
define clock_report
	for corner in slow fast typical; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=clock_$(1)_$$corner \
	    CORNERS=$$corner VSE_CLOCK_DB=$(abspath $(FLOW_RESULTS)/$(1).odb) VSE_CLOCK_SDC=$(abspath $(FLOW_RESULTS)/$(1).sdc) \
	    VSE_CLOCK_SPEF=$(2) VSE_CLOCK_REPORT=$(abspath $(FLOW_BUILD)/clock_$(1)_$$corner.txt) > /dev/null || exit 1; \
	  cat $(FLOW_BUILD)/clock_$(1)_$$corner.txt; \
	done
endef

clock-report: final
	$(call clock_report,6_final,$(abspath $(FLOW_RESULTS)/6_final.spef))

# SIGN-OFF INPUTS
# Macro Liberty without power tables, so that sign-off counts each macro at its given power alone.
FAKERAM_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_64x256.lib fakeram7_2048x39.lib fakeram7_256x256.lib)

macro-liberty:
	python3 flow/liberty_nopower.py --out $(MACRO_LIBERTY) $(FAKERAM_LIBERTY)

# Feed points on the M9 straps at a bump pitch, for the [power] table of sign-off. The committed copy in
# signoff/vse_power.toml must equal the one written from the final database.
POWER_SOURCES := $(FLOW_BUILD)/power_sources.toml

power-sources: final
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/power_sources.tcl) RUN_LOG_NAME_STEM=power_sources \
	  VSE_POWER_DB=$(abspath $(FLOW_RESULTS)/6_final.odb) VSE_POWER_SOURCES=$(abspath $(POWER_SOURCES)) > /dev/null

check-power-sources: power-sources
	diff signoff/vse_power.toml $(POWER_SOURCES)

check-floorplan-final: final
	$(CHECK_FLOORPLAN) --db $(FLOW_RESULTS)/6_final.odb --chains $(FLOW_BUILD)/scan_chains.txt

# PICTURE
picture: final
	openroad -no_init -no_splash -threads 2 -python -exit scripts/layout_picture.py $(FLOW_RESULTS)/6_final.odb runs/vse.png
