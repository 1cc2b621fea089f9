# Run by ORFS with one corner loaded (CORNERS=slow or CORNERS=fast). VSE_CLOCK_DB and VSE_CLOCK_SDC name
# the database and its constraints, VSE_CLOCK_SPEF the extracted parasitics if there are any, and
# VSE_CLOCK_REPORT the file to write.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VSE_CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(VSE_CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(VSE_CLOCK_SPEF)] && $::env(VSE_CLOCK_SPEF) ne ""} {
  read_spef $::env(VSE_CLOCK_SPEF)
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}
set corner [lindex $::env(CORNERS) 0]

set insertion_limit 350.0
set skew_limit 80.0
set port_limit 25.0
set slew_limit 60.0

# ARRIVALS
# A pin's arrival is midway between its early and late arrival of the rising edge.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set flop_arrivals {}
set macro_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    dict set macro_arrivals [get_full_name $pin] [arrival $pin]
  } else {
    dict set flop_arrivals [get_full_name $pin] [arrival $pin]
  }
}
set flop_times [dict values $flop_arrivals]
set all_times [concat $flop_times [dict values $macro_arrivals]]
set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
set earliest [tcl::mathfunc::min {*}$all_times]
set latest [tcl::mathfunc::max {*}$all_times]
set skew [expr {$latest - $earliest}]

# PORT REGISTERS
# Registers that take a source-stream, subpixel-stream or status port directly, or drive one.
set port_registers {}
foreach port [get_ports {s_axis_* m_axis_* status_*}] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    if {![get_property $end is_port]} {
      set clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
      if {[llength $clock_pin]} {
        dict lappend port_registers [get_full_name [lindex $clock_pin 0]] [get_full_name $port]
      }
    }
  }
}

# CLOCK SLEW
# Every register and clock gate clock pin. The limit holds at the typical corner alone.
set clock_sinks [concat [all_registers -edge_triggered -clock_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]]
set worst_slew 0.0
set worst_slew_pin ""
set slew_over 0
foreach pin $clock_sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} { incr slew_over }
}

# REPORT
set report [open $::env(VSE_CLOCK_REPORT) w]
proc note {text} {
  puts $::report $text
  puts $text
}
proc verdict {value limit} {
  return [expr {$value <= $limit ? "meets" : "misses"}]
}

note "Clock tree of clk_core at the $corner corner, parasitics $parasitics"
note ""
note [format "flops                      %d" [llength $flop_times]]
note [format "macro clock pins           %d" [dict size $macro_arrivals]]
note [format "insertion delay            %.1f ps (mean flop arrival), %s the limit of %.0f ps" $mean \
  [verdict $mean $insertion_limit] $insertion_limit]
note [format "earliest arrival           %.1f ps" $earliest]
note [format "latest arrival             %.1f ps" $latest]
note [format "skew, flops and macros     %.1f ps, %s the limit of %.0f ps" $skew [verdict $skew $skew_limit] $skew_limit]
note [format "skew, flops alone          %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]]
note [format "clock slew                 %.1f ps at %s, %d of %d clock pins over %.0f ps%s" $worst_slew \
  $worst_slew_pin $slew_over [llength $clock_sinks] $slew_limit \
  [expr {$corner eq "typical" ? ", [verdict $worst_slew $slew_limit] the limit" : " (the limit holds at TT)"}]]
note ""
note "Macro clock pins"
note ""
note [format "%-60s %10s %10s" "pin" "arrival" "offset"]
foreach pin [lsort [dict keys $macro_arrivals]] {
  set time [dict get $macro_arrivals $pin]
  note [format "%-60s %10.1f %10.1f" $pin $time [expr {$time - $mean}]]
}

set worst 0.0
set lines {}
foreach pin [lsort [dict keys $port_registers]] {
  set offset [expr {[dict get $flop_arrivals $pin] - $mean}]
  set worst [expr {max($worst, abs($offset))}]
  set ports [lsort -unique [dict get $port_registers $pin]]
  set label [lindex $ports 0]
  if {[llength $ports] > 1} {
    append label " and [expr {[llength $ports] - 1}] more"
  }
  lappend lines [format "%-60s %-28s %10.1f %10.1f" $pin $label [dict get $flop_arrivals $pin] $offset]
}
note ""
note [format "Port registers: %d, worst offset from the mean %.1f ps, %s the limit of %.0f ps" \
  [dict size $port_registers] $worst [verdict $worst $port_limit] $port_limit]
note ""
note [format "%-60s %-28s %10s %10s" "register clock pin" "port" "arrival" "offset"]
foreach line $lines {
  note $line
}
close $report

# VERDICT
# The sign-off check run fails on a miss; the stage reports only.
set misses {}
if {$mean > $insertion_limit} { lappend misses insertion }
if {$skew > $skew_limit} { lappend misses skew }
if {$worst > $port_limit} { lappend misses "port offset" }
if {$corner eq "typical" && $worst_slew > $slew_limit} { lappend misses "clock slew" }
if {[info exists ::env(VSE_CLOCK_STRICT)] && $::env(VSE_CLOCK_STRICT) eq "1"} {
  if {[llength $misses]} {
    puts "CLOCK FAIL: $corner corner misses [join $misses {, }]"
    exit 1
  }
  puts "CLOCK PASS: $corner corner"
}
