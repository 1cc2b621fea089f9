# Run by ORFS with one corner loaded (CORNERS=slow, fast or typical). VIEWS_DB and VIEWS_SPEF are the final
# database and its parasitics, VIEWS_SDC and VIEWS_DERATES the mode's derived constraints and its OCV
# derates, VIEWS_LIBERTY the nominal model to write and VIEWS_LIBRARY its library name, VIEWS_EDGES and
# VIEWS_EDGES_OCV the port timing by edge to write without and with the derates, VIEWS_LIBERTY_LIST the
# list of cell libraries to write.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] port_timing.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]

# CELL LIBRARIES
# The read-back in sta loads exactly the libraries of this session.
set list_file [open $::env(VIEWS_LIBERTY_LIST) w]
puts $list_file [join $::env([string toupper $corner]_LIB_FILES) "\n"]
close $list_file

# DATABASE
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
# write_timing_model adds the source latency to every arc, and the block has none of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name vse $::env(VIEWS_LIBERTY)

# PORT TIMING BY EDGE
# write_timing_model leaves set_timing_derate out and carries the late clock-to-output arc alone, so
# every arc is measured at the pin by edge, nominal and with the derates, for derate_model.py to move
# it. The path delays on the asynchronous and test ports are taken out first, because the model has
# arcs on those ports all the same.
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -to [all_outputs]
unset_path_exceptions -hold -from [all_inputs]
unset_path_exceptions -hold -to [all_outputs]
write_port_timing $::env(VIEWS_EDGES) {rise fall}
source $::env(VIEWS_DERATES)
write_port_timing $::env(VIEWS_EDGES_OCV) {rise fall}
