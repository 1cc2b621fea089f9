export VSE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VSE_ROOT := $(abspath $(VSE_FLOW)/..)

export PLATFORM = asap7
export DESIGN_NAME = vse
export DESIGN_NICKNAME = vse

# SOURCES
# The file list comes from design.json when it exists, so that packages keep their order.
VSE_DESIGN_JSON := $(VSE_ROOT)/design.json
ifneq ($(wildcard $(VSE_DESIGN_JSON)),)
VSE_RTL ?= $(addprefix $(VSE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(VSE_DESIGN_JSON)))
else
VSE_RTL ?= $(sort $(wildcard $(VSE_ROOT)/rtl/*.sv))
endif
export VERILOG_FILES = $(VSE_RTL)
export SYNTH_HDL_FRONTEND = slang
# The flow's constraints are the functional mode's with the scan pins free and the shift mode's hold.
export SDC_FILE = $(VSE_FLOW)/vse_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# MACROS
VSE_MACROS = fakeram7_64x256 fakeram7_2048x39 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach macro,$(VSE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(VSE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SYNTH_BLACKBOXES = $(VSE_MACROS)

# CORNERS
# The fakeram views are typical only, so the same Liberty serves both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical views serve only the clock report, since the clock slew limit is judged at TT.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
# The stock adder map and the coarse ABC pass give slow arithmetic at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(VSE_FLOW)/synth_keep.tcl

# FLOORPLAN
# The outline was frozen with the RTL at 52% utilization of the frozen netlist, macros included, at
# 4:5, taller than wide. The floorplan check holds the die to these numbers.
export VSE_DIE_WIDTH = 230.364
export VSE_DIE_HEIGHT = 287.820
export VSE_REGISTER_FILE_DENSITY ?= 0.40
export PRE_FLOORPLAN_TCL = $(VSE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(VSE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(VSE_FLOW)/scan_swap.tcl
# Rows are cut within the halo, which keeps cells off the macro edges and pins.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(VSE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(VSE_FLOW)/supply_pins.tcl
export PRE_FINAL_REPORT_TCL = $(VSE_FLOW)/layer_rc.tcl

# PLACEMENT
export VSE_SCAN_CHAINS = $(WORK_HOME)/scan_chains.txt
export POST_GLOBAL_PLACE_TCL = $(VSE_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(VSE_FLOW)/place_repair.tcl
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# TIMING REPAIR
# Setup lost 6.5 and 7.4 ps from global route to the extracted, routed block in two runs, so the
# repair after the tree and at global route aims 10 ps above zero.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
# In the run of the record "Second closure pass" one scan input 27 um from its driver read 375 ps of slew
# at SS on the extracted block against the 320 ps limit, where placement parasitics on the global-route
# database gave 298 ps (1.26 times less). repair_design at placement and global route therefore fixes
# slew 25% under the limit (240 ps), which would have caught it; on that database 389 pins stood over
# 240 ps and 13 over 288 ps.
export SLEW_MARGIN = 25

# BACK END
-include $(VSE_FLOW)/backend.mk
