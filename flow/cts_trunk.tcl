# ORFS sources this file inside a procedure, so what the tree repair reads later is global.
global macro_clock_pins
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]

# REPORTS
# The stock stage report spends over a quarter of an hour in report_power alone on this block, so it is
# left out here. The clock report and the repair log give the stage's figures.
set ::env(SKIP_REPORT_METRICS) 1

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The trunk and the upper levels of the tree route on
# M6 and M7 (see the global route hook), and they carry most of the wire delay.
set_wire_rc -clock -layer M6

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well apart from the registers.
# Their clock pins leave the clock net here and hang on the register tree once it is built.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "CTS: [llength $macro_clock_pins] macro clock pins taken off [$clock_net getName]"

# CLOCK GATES
source [file join $::env(VSE_FLOW) cts_gates.tcl]

# REGISTER MASS
set register_count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr register_count
}
set root_x [expr {$sum_x / $register_count / $dbu}]
set root_y [expr {$sum_y / $register_count / $dbu}]

# TRUNK
# Buffers stand at even steps on the line from the pin to the centre of the register mass, the last
# one at the centre as the root of the tree.
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set trunk_length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set steps [expr {max(1, round($trunk_length / $::env(VSE_TRUNK_STEP)))}]

# The buffer and net names are fixed here, so that CTS_ARGS can name the root net.
set net [$clock_net getName]
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$pin_x + ($root_x - $pin_x) * $step / $steps}]
  set y [expr {$pin_y + ($root_y - $pin_y) * $step / $steps}]
  set buffer [insert_buffer -buffer_cell $::env(VSE_TRUNK_BUFFER) -net $net -location [list $x $y] \
    -buffer_name clk_trunk_$step -net_name clk_trunk_net_$step]
  set buffer [sta::sta_to_db_inst $buffer]
  $buffer rename clk_trunk_$step
  set net [[[$buffer findITerm Y] getNet] getName]
}
[$block findNet $net] rename clk_root
set trunk_nets {}
for {set step 0} {$step <= $steps} {incr step} {
  set trunk_net [[[$block findInst clk_trunk_$step] findITerm A] getNet]
  if {$step > 0} {
    $trunk_net rename clk_trunk_$step
  }
  lappend trunk_nets [$trunk_net getName]
}
puts [format "CTS: trunk of %d buffers over %.1f um from (%.2f, %.2f) to the register centre (%.2f, %.2f)" \
  [expr {$steps + 1}] $trunk_length $pin_x $pin_y $root_x $root_y]

# Each trunk net has one sink, so the tree builder leaves it alone and grows the tree from the root net.
# The trunk keeps twice the spacing on every layer.
create_ndr -name clock_trunk -spacing {*2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "CTS: trunk nets $trunk_nets, tree root net clk_root"

# REGISTER-FILE REGION
source [file join $::env(VSE_FLOW) region_legalise.tcl]
