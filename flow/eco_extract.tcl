# Extraction of the routed database for the ECO, in a session of its own: extract_parasitics drops the
# router's patches from the database in memory, so the session that edits and routes must not run it.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join $::env(VSE_FLOW) layer_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) 5_eco_in.spef]
