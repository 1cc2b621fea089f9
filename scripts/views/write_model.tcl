# Run by ORFS with one corner loaded (CORNERS=slow, fast or typical). VIEWS_DB and VIEWS_SPEF are the final
# database and its parasitics, VIEWS_SDC the mode's derived constraints, VIEWS_LIBERTY the model to
# write and VIEWS_LIBRARY its library name, VIEWS_LIBERTY_LIST the list of cell libraries to write.
source $::env(SCRIPTS_DIR)/util.tcl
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
