# Run by ORFS with one corner loaded (CORNERS=slow or CORNERS=fast). VSE_VIEWS is the folder to write.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set suffix [dict get {slow ss fast ff} $corner]

# CONSTRAINTS
# The timing model would count the clock port's driving cell into every arc, so the views are written
# from a copy of the final SDC without driving cells.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [open $::env(VSE_VIEWS)/vse_views.sdc w]
foreach line [split [string map [list "\\\n" " "] [read $source]] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# DATABASE
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VSE_VIEWS)/vse_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# TIMING MODEL
# write_timing_model adds the source latency to every arc, and the block has none of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vse_$suffix -cell_name vse $::env(VSE_VIEWS)/vse_$suffix.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VSE_VIEWS)/vse.lef
}
file delete $::env(VSE_VIEWS)/vse_views.sdc
