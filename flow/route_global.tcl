# LAYER ADJUSTMENT
# With the platform's 0.25 on every layer, the first detailed route left 22,784 violations after its
# first iteration, three quarters of them on M2 beside the cell pins. M2 and M3 keep more of their
# tracks free.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35

# CLOCK LAYERS
# The router gives the clock range to nets above the leaves, so the trunk and the upper levels of the
# tree run on M6 and M7, and the leaf nets on the signal layers.
set_routing_layers -clock M6-M7

# REPORTS
# As in the tree stage, the stock report is left out for the time that report_power takes.
set ::env(SKIP_REPORT_METRICS) 1

# ANTENNAS
# The kit has no antenna rules and no diode cell, and the repair pass still walks every net for over a
# quarter of an hour, so it is left out here as after detailed routing.
set ::env(SKIP_ANTENNA_REPAIR) 1

# TIMING REPAIR
# Threshold-voltage swaps stay off after routing too, to keep SLVT within its share of the cells.
set ::env(SKIP_VT_SWAP) 1
set ::env(SKIP_CRIT_VT_SWAP) 1

# REGISTER-FILE REGION
source [file join $::env(VSE_FLOW) region_legalise.tcl]
