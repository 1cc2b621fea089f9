# One setup repair before legalisation, at ideal clocks. Threshold-voltage swaps are left out to keep
# SLVT within its share of the cells.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap -verbose

# Port buffers go beside their pins.
source [file join $::env(VSE_FLOW) port_buffers.tcl]

# New buffers beside the register file join its region.
source [file join $::env(VSE_FLOW) region_members.tcl]

# New cells join the supply nets.
global_connect
