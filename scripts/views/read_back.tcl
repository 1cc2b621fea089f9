# Run by ORFS. VIEWS_LEF and VIEWS_LIBERTY are the views to read back, VIEWS_PORTS the block's ports,
# VIEWS_SDC the mode's derived constraints, VIEWS_TOP the top to write around the block and
# VIEWS_REPORT the port timing to write.
source [file join [file dirname [info script]] port_timing.tcl]
set errors {}

# PORTS
set signal_ports {}
set list_file [open $::env(VIEWS_PORTS)]
foreach line [split [string trim [read $list_file]] "\n"] {
  lassign $line name direction type
  if {$type ni {power ground}} {
    dict set signal_ports $name $direction
  }
}
close $list_file

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster vse]
if {$master eq "NULL"} {
  puts "VIEWS ERROR: $::env(VIEWS_LEF) has no macro vse"
  exit 1
}
set lef_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set supply_layers $type [lsort -unique $layers]
  } else {
    dict set lef_pins [$mterm getName] [lsort -unique $layers]
  }
}
foreach name [dict keys $signal_ports] {
  if {![dict exists $lef_pins $name]} {
    lappend errors "LEF has no pin $name"
  } elseif {![llength [dict get $lef_pins $name]]} {
    lappend errors "LEF pin $name has no shape"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $signal_ports $name]} {
    lappend errors "LEF pin $name is no port of the block"
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supply_layers $type]} {
    lappend errors "LEF has no $type pin"
  } elseif {[llength [lsearch -all -inline -not -regexp [dict get $supply_layers $type] {^M[89]$}]]} {
    lappend errors "LEF $type pin has shapes on [dict get $supply_layers $type], not on M8 and M9 alone"
  }
}
puts "VIEWS: LEF has [dict size $lef_pins] signal pins for [dict size $signal_ports] ports,\
  power on [dict get $supply_layers POWER], ground on [dict get $supply_layers GROUND]"

# LIBERTY
read_liberty $::env(VIEWS_LIBERTY)
set cell [sta::find_liberty_cell vse]
if {$cell eq "NULL" || $cell eq ""} {
  puts "VIEWS ERROR: $::env(VIEWS_LIBERTY) has no cell vse"
  exit 1
}
set liberty_count 0
foreach name [dict keys $signal_ports] {
  if {[$cell find_liberty_port $name] eq "NULL"} {
    lappend errors "Liberty has no pin $name"
  } else {
    incr liberty_count
  }
}
puts "VIEWS: Liberty has $liberty_count of [dict size $signal_ports] ports"

# TOP
# One instance of the block, every port straight through under its own name
set buses {}
foreach {name direction} $signal_ports {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set top [open $::env(VIEWS_TOP) w]
puts $top "module vse_top ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $top "  [dict get $directions $base] $range$base;"
}
set connections {}
foreach base [dict keys $buses] {
  lappend connections ".$base\($base\)"
}
puts $top "  vse u_vse ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $::env(VIEWS_TOP)
link_design vse_top

set unconnected 0
foreach pin [get_pins u_vse/*] {
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    incr unconnected
  }
}
if {$unconnected} {
  lappend errors "$unconnected pins of the block are left open in the top"
}

# TIMING
# The clock is propagated in the top, as at integration. An ideal clock left the model's insertion
# delay out of the checks at its pin, which shifted every setup and hold by 250 to 320 ps at SS.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_port_timing $::env(VIEWS_REPORT)

# VERDICT
foreach error $errors {
  puts "VIEWS ERROR: $error"
}
if {[llength $errors]} {
  exit 1
}
puts "VIEWS: [file tail $::env(VIEWS_LEF)] and [file tail $::env(VIEWS_LIBERTY)] read back and linked"
