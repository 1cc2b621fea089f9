source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(VSE_REPORT_STAGE)] ? $::env(VSE_REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {[info exists ::env(VSE_REPORT_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VSE_REPORT_SPEF)
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set report [open $::env(VSE_REPORT) w]

proc note {text} {
  puts $::report $text
  puts $text
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# CELLS
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macro_area 0.0
set scan_flops 0
set plain_flops 0
set clock_gates 0
set slvt 0
set register_area 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set area [area_of $inst]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $master]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  # Fill and decap fill the free rows of a routed block and count as neither cells nor taps.
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match DFF* $master]} { incr plain_flops }
  if {[string match ICG* $master]} { incr clock_gates }
  if {[string match *_SL $master]} { incr slvt }
  if {[regexp {^u_accum_rf[./]} [$inst getName]]} {
    set register_area [expr {$register_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

note "cells                  $cells (taps $taps aside)"
note [format "cell area              %.1f um2" $cell_area]
note [format "macro area             %.1f um2" $macro_area]
note [format "core                   %.2f x %.2f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
note [format "utilisation            %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
note "scan flops             $scan_flops"
note "plain flops            $plain_flops"
note "clock gates            $clock_gates"
note [format "SLVT cells             %.1f%%" [expr {100.0 * $slvt / $cells}]]
note [format "register file area     %.1f um2, %.1f%% of the cell area" $register_area \
  [expr {100.0 * $register_area / $cell_area}]]

# TIMING
foreach corner {slow fast} {
  note [format "%-4s setup WNS %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  note [format "%-4s hold  WNS %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# REGISTER-FILE LOOP
set register_flops {}
foreach pin [all_registers -clock_pins] {
  set inst [get_name [$pin instance]]
  if {[regexp {^u_accum_rf[./]} $inst]} {
    lappend register_flops [$pin instance]
  }
}
note "register file flops    [llength $register_flops]"
proc worst {args} {
  # One path comes back for each path group, so the worst of them is taken.
  set paths [find_timing_paths {*}$args -path_delay max -corner slow -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps from %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
# The single-cycle update starts at the splat's tap select and data registers, so the loop counts
# every path that ends in the register file, wherever it starts.
set loop_slack [worst -to $register_flops]
note "register file loop     $loop_slack (slow, every path that ends in the register file)"
note "entry to entry         [worst -from $register_flops -to $register_flops] (slow)"
note "out of it              [worst -from $register_flops] (slow)"
close $report

report_checks -path_delay max -corner slow -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -to $register_flops -format full -fields {fanout} -digits 1

# VERDICT
if {[info exists ::env(VSE_REPORT_STRICT)] && $::env(VSE_REPORT_STRICT) eq "1"} {
  if {$loop_slack eq "none" || [lindex $loop_slack 0] < 0} {
    puts "REGISTER FILE FAIL: loop slack $loop_slack"
    exit 1
  }
  puts "REGISTER FILE PASS: loop slack $loop_slack"
}
