# CLOCK TREE
# The clock cells are SLVT: an LVT tree with its trunk gave a mean insertion of about 400 ps at SS,
# over the 350 ps of the specification, and SLVT brings it near 335 ps for under 1,000 cells.
export VSE_FLOW_SDC = $(VSE_FLOW)/vse_flow.sdc
export VSE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
# Trunk buffers stand about this many um apart.
export VSE_TRUNK_STEP = 120
export PRE_CTS_TCL = $(VSE_FLOW)/cts_trunk.tcl
export POST_CTS_TCL = $(VSE_FLOW)/cts_repair.tcl
# A clock gate drives at most this many flops within this span (um), or it is copied.
export VSE_GATE_SINKS = 32
export VSE_GATE_SPAN = 40
export VSE_GATE_CELL = ICGx5_ASAP7_75t_SL
# A clock pin over this slew (ps) at SS with placement parasitics has its driver sized up after the tree,
# for the 60 ps limit at TT (flow/cts_repair.tcl derives it).
export VSE_CLOCK_SLEW_TARGET = 63
# The enable pins of a gate's copies get a buffer for each cluster of at most this many within this span.
export VSE_ENABLE_SINKS = 12
export VSE_ENABLE_SPAN = 50
export VSE_ENABLE_BUFFER = BUFx6f_ASAP7_75t_R
# The tree is built for the root net alone, and the gates drive their flops directly.
# The gates are sinks of the tree builder's macro kind, which it clusters by four over 330 um unless told.
export CTS_ARGS = -clk_nets clk_root -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -macro_clustering_size 8 -macro_clustering_max_diameter 30 -sink_clustering_size 12 -sink_clustering_max_diameter 30
# Each macro clock pin gets a buffer of this cell, and leaf nets clocked early get one ahead of them.
export VSE_MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL
export VSE_SKEW_BUFFER = BUFx8_ASAP7_75t_SL
# Macros are clocked this many ps before the target, for the hold of their inputs.
export VSE_MACRO_CLOCK_LEAD = 20
# Port registers that launch into clock-gate enables aim this many ps before the target.
export VSE_LAUNCH_LEAD = 20
# Other registers that launch into clock-gate enables stay early, but not more than this many ps before the
# target: the skew limit is 80 ps and the latest sinks arrive about 13 ps after the target, so a launcher
# earlier than that would set the skew by itself (u_config/word_count[1], alone on an inner net of the
# tree, arrived 89 ps before the target and made the tree's skew 90 ps at SS in the closure run).
export VSE_LAUNCH_FLOOR = 60
# The arrival percentile that the leaf nets are balanced to, and how many ps early a leaf net may be.
# Balancing to the median left the stall broadcast launched 115 ps after the stage clock gates that it
# enables (-65 ps), so nearly every net is brought up to the 90th percentile instead.
export VSE_SKEW_TARGET = 90
export VSE_SKEW_WINDOW = 12
# The stock repair after the tree runs before the SDC is read again, so it is done in POST_CTS_TCL.
export SKIP_CTS_REPAIR_TIMING = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(VSE_FLOW)/route_global.tcl

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(VSE_FLOW)/route_decap.tcl
# The V1 keepouts that route_decap.tcl puts around off-grid cuts come out after the route.
export POST_DETAIL_ROUTE_TCL = $(VSE_FLOW)/route_keepout_end.tcl
# Cells whose off-grid V1 cuts get a keepout for the router (flow/v1_keepout.tcl).
export VSE_V1_KEEPOUT_CELLS = *
export VSE_SUPPLY_VOLTAGE = $(VOLTAGE)
# Decap is placed before detailed routing, so the fill after it is filler alone.
export FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

# FINAL
export PRE_FINAL_REPORT_TCL = $(VSE_FLOW)/final_spef.tcl
