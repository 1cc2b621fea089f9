# Run by sta with one corner: VIEWS_LIBERTY_LIST names the cell libraries of the corner, VIEWS_NETLIST
# and VIEWS_SPEF the views to read back, VIEWS_SDC and VIEWS_DERATES the mode's derived constraints and
# its OCV derates, VIEWS_REPORT and VIEWS_OCV_REPORT the port timing to write without and with them.
source [file join [file dirname [info script]] port_timing.tcl]

# NETLIST AND PARASITICS
set list_file [open $::env(VIEWS_LIBERTY_LIST)]
foreach library [split [string trim [read $list_file]] "\n"] {
  read_liberty $library
}
close $list_file
read_verilog $::env(VIEWS_NETLIST)
link_design vse
read_spef $::env(VIEWS_SPEF)

# ANNOTATION
# Only drivers without a load may lack parasitics: unused SRAM outputs and the tree's dummy loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} continue
  set pin [get_pins [string trim $line]]
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr unloaded
  } else {
    lappend missing [get_full_name $pin]
  }
}
if {[llength $missing]} {
  puts "VIEWS ERROR: [llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
  exit 1
}
puts "VIEWS: netlist linked, SPEF read, $unloaded drivers without loads unannotated"

# PORTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_port_timing $::env(VIEWS_REPORT)

# OCV
source $::env(VIEWS_DERATES)
write_port_timing $::env(VIEWS_OCV_REPORT)
