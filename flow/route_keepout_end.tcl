# The V1 keepouts of flow/v1_keepout.tcl, put in before the detailed route, come out after it.
source [file join $::env(VSE_FLOW) v1_keepout.tcl]
vse_v1_keepout_remove
