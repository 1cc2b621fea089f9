global macro_clock_pins goal leading_nets launcher_nets origin
set block [ord::get_db_block]

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
}

proc microns {value} {
  return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# FREE-RUNNING LEAF NETS
# Nets that reach the clock port through buffers alone, and drive flops or clock gates.
set free_nets [list [[$block findBTerm clk_core] getNet]]
set leaf_drivers {}
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  set net [lindex $free_nets $index]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ni $free_nets} {
          lappend free_nets [$pin getNet]
        }
      }
    } elseif {![[$inst getMaster] isBlock]} {
      set leaf 1
    }
  }
  set driver [$net getFirstOutput]
  if {$leaf && $driver ne "NULL"} {
    lappend leaf_drivers [list $net {*}[lrange [$driver getAvgXY] 1 2]]
  }
}
puts "CTS: [llength $leaf_drivers] free-running leaf nets among [llength $free_nets]"

# MACRO CLOCK PINS
# A point a few um out from the macro edge nearest the pin, clear of the macro's halo.
proc outside {macro x y} {
  set box [$macro getBBox]
  set step [expr {round(3.0 * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Each macro gets a buffer of its own beside its clock pin, fed from the net that drives the free-running
# leaf buffer nearest the pin, one level above the flops. A gated net would stop the macro with its
# registers, so none qualifies. The macros are clocked a little before the flops on purpose, because
# every fakeram input needs 50 ps of hold and their read paths gain the same time.
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaf_drivers {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed $best
  set leaf_driver [[$best getFirstOutput] getInst]
  if {[is_buffer $leaf_driver]} {
    foreach pin [$leaf_driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set feed [$pin getNet]
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(VSE_MACRO_CLOCK_BUFFER)] \
    "[[$iterm getInst] getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[[$iterm getInst] getName]_clock"]
  foreach pin [$buffer getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $net
    } elseif {[$pin isInputSignal]} {
      $pin connect $feed
    }
  }
  $iterm connect $net
  $buffer setLocation {*}[outside [$iterm getInst] $pin_x $pin_y]
  $buffer setPlacementStatus PLACED
  puts [format "CTS: %s/%s fed from %s, above the leaf buffer %.1f um away" $inst_name $pin_name [$feed getName] \
    [microns $best_distance]]
}
global_connect

# CLOCK SLEW
# Sign-off holds every clock pin to 60 ps of slew at TT, a corner that the flow does not time. In the run
# of the record "Second closure pass", 4 flops behind u_config/g_phase[9].u_hcoef_gate, an ICGx5 that
# drives 32 flops within 8 um, read 60.8 ps at TT and 77.0 ps at SS on the extracted block (TT at 0.79 of
# SS), where placement parasitics on its global-route database gave 69.7 ps at SS (extraction 1.105 times
# the estimate). 55 ps at TT, 5 ps under the limit, is thus 69.6 ps extracted and 63 ps estimated at SS.
# Every register and gate clock pin over VSE_CLOCK_SLEW_TARGET at SS with placement parasitics has its
# driver sized up, before the delays are balanced; on that run's tree this sizes 11 gates, each with 32
# flops, from ICGx5 to ICGx8DC. The ECO keeps its own check on the extracted block behind this one.
set clock_larger [dict create \
  ICGx2_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_SL \
  ICGx4_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL \
  BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
  BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]
proc slow_clock_drivers {target} {
  set sinks [concat [all_registers -edge_triggered -clock_pins] \
    [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]]
  set drivers [dict create]
  foreach pin $sinks {
    if {[get_property $pin slew_max] > $target} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [dict keys $drivers]
}
# A larger gate loads its own clock pin more, so the driver above it can go over the target in turn: in
# the first run of this step, 18 gates and buffers were sized, after which the eight ICGx8DC gates on each
# of three BUFx8 leaf buffers read up to 73.5 ps at their clock pins. The sizing repeats, with the
# parasitics estimated again, until no driver is left over the target, at most four passes.
set_propagated_clock [all_clocks]
set sized 0
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set pass_sized 0
  foreach name [slow_clock_drivers $::env(VSE_CLOCK_SLEW_TARGET)] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {[dict exists $clock_larger $master]} {
      replace_cell $cell [dict get $clock_larger $master]
      incr pass_sized
      puts "CTS: clock driver $name from $master to [dict get $clock_larger $master] (pass $pass)"
    } else {
      puts "CTS: clock driver $name ($master) has no larger size in the list (pass $pass)"
    }
  }
  incr sized $pass_sized
  if {$pass_sized == 0} {
    break
  }
}
puts "CTS: $sized clock drivers sized up for clock pins over $::env(VSE_CLOCK_SLEW_TARGET) ps at SS"

# SKEW
# With no tree below the clock gates the tree builder has nothing to balance. The flops and macros of
# every net that are clocked well before the target, the ungated flops of the root tree above all, get
# a buffer ahead of them, in up to four rounds. A buffer that puts its pins well past the target is
# taken out again, and their net gets no other. Macros aim at VSE_MACRO_CLOCK_LEAD before the target.
# Arrivals are the late ones of the slow corner. The target is a high percentile of the first round's
# arrivals rather than the median, because long branch nets of the tree leave a late tail that no
# buffer can pull in, and the port registers in it must stay near the mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set window $::env(VSE_SKEW_WINDOW)

# {net {pin arrival ...}} of every register clock pin, flops and macros alike.
proc sink_arrivals {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict lappend found [$net getName] $pin [get_property $pin arrival_max_rise]
    }
  }
  return $found
}

proc macro_pins {pins} {
  set pin [lindex $pins 0]
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach {pin time} $pins {
    set sum [expr {$sum + $time}]
  }
  return [expr {$sum / ([llength $pins] / 2)}]
}

proc pin_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach {pin time} $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $pins] / 2}]
  return [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}

proc percentile {arrivals percent} {
  set times {}
  dict for {net pins} $arrivals {
    foreach {pin time} $pins {
      lappend times $time
    }
  }
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] * $percent / 100}]]
}

set goal [percentile [sink_arrivals] $::env(VSE_SKEW_TARGET)]

# LATE PORT REGISTERS
# The port registers sit beside their pins, and those along the south edge end long leaf nets. A leaf
# net of port registers that arrives late has its driver moved up one level of the tree, to the net
# that feeds the buffer above it. Only these few nets move, so the upper nets gain little load.
set port_clock_pins {}
foreach port [get_ports {s_axis_* m_axis_* status_*}] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    if {[get_property $end is_port]} continue
    foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] {
      dict set port_clock_pins [get_full_name $pin] 1
    }
  }
}

proc driver_clock_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  foreach pin [[$driver getInst] getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} {
      return $pin
    }
  }
  return ""
}

set moved 0
dict for {net pins} [sink_arrivals] {
  if {[macro_pins $pins] || [mean_arrival $pins] <= $goal + $window} continue
  set ports 0
  foreach {pin time} $pins {
    if {[dict exists $port_clock_pins [get_full_name $pin]]} { incr ports }
  }
  if {!$ports} continue
  set input [driver_clock_input [$block findNet $net]]
  if {$input eq ""} continue
  set parent_input [driver_clock_input [$input getNet]]
  if {$parent_input eq "" || ![is_buffer [$parent_input getInst]]} continue
  $input disconnect
  $input connect [$parent_input getNet]
  incr moved
  puts [format "CTS: %s with %d port registers at %.1f ps moved up to %s" $net $ports [mean_arrival $pins] \
    [[$parent_input getNet] getName]]
}
if {$moved} {
  estimate_parasitics -placement
}
# GATE ENABLE LAUNCHERS
# A clock gate checks its enable at its own clock pin, one gate delay ahead of the flops it drives. The
# registers that launch into gate enables (the output stall and the synchronised reset above all) stay
# early against the gates: they aim VSE_LAUNCH_FLOOR ahead of the target, so only one that lies further
# ahead than that gets a delay buffer, wherever it hangs in the tree. Port registers are balanced all the
# same, since their budgets count from the mean arrival, but those that launch into gate enables aim
# VSE_LAUNCH_LEAD ahead of the target, near the mean.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set launcher_nets {}
foreach start [get_fanin -to $gate_enables -startpoints_only -flat] {
  if {[get_property $start is_port]} continue
  foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set launcher_nets [$net getName] 1
    }
  }
}
set leading_nets {}
dict for {net pins} [sink_arrivals] {
  foreach {pin time} $pins {
    if {[dict exists $port_clock_pins [get_full_name $pin]] && [dict exists $launcher_nets $net]} {
      dict unset launcher_nets $net
      dict set leading_nets $net 1
    }
  }
}
puts "CTS: [llength $gate_enables] gate enables, launched from [dict size $launcher_nets] nets kept early, up to $::env(VSE_LAUNCH_FLOOR) ps"

# A net that a delay buffer creates keeps the launcher floor of the net it was split from, so that a
# launcher is raised only up to it. Port-register and macro nets that a buffer splits aim at the target
# itself from then on: with their lead kept on the split nets too (commit be510f7), the closure run's
# placed database put the output port registers 25.2 ps before the mean arrival at SS (limit 25 ps).
set origin {}
proc origin_net {net} {
  if {[dict exists $::origin $net]} {
    return [dict get $::origin $net]
  }
  return $net
}

proc net_target {net pins} {
  if {[macro_pins $pins]} {
    return [expr {$::goal - $::env(VSE_MACRO_CLOCK_LEAD)}]
  }
  if {[dict exists $::leading_nets $net]} {
    return [expr {$::goal - $::env(VSE_LAUNCH_LEAD)}]
  }
  if {[dict exists $::launcher_nets [origin_net $net]]} {
    return [expr {$::goal - $::env(VSE_LAUNCH_FLOOR)}]
  }
  return $::goal
}

set added {}
set blocked {}
for {set round 1} {$round <= 5} {incr round} {
  set arrivals [sink_arrivals]
  set times {}
  dict for {net pins} $arrivals {
    foreach {pin time} $pins {
      lappend times $time
    }
  }
  set times [lsort -real $times]

  set late {}
  dict for {net entry} $added {
    lassign $entry buffer source
    if {![dict exists $arrivals $net]} continue
    set pins [dict get $arrivals $net]
    set target [net_target $net $pins]
    if {[mean_arrival $pins] > $target + $window} {
      lappend late [get_cells $buffer]
      dict set blocked $source 1
    }
  }
  if {[llength $late]} {
    remove_buffers {*}$late
    estimate_parasitics -placement
  }
  set added {}
  if {$round == 5} break

  dict for {net pins} $arrivals {
    set target [net_target $net $pins]
    if {[mean_arrival $pins] > $target - $window || [dict exists $blocked $net]} continue
    set buffer [insert_buffer -buffer_cell $::env(VSE_SKEW_BUFFER) -net $net -load_pins [dict keys $pins] \
      -location [pin_centre $pins] -buffer_name clk_delay -net_name clk_delay_net]
    set output [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    dict set added $output [list [get_full_name $buffer] $net]
    dict set origin $output [origin_net $net]
  }
  puts [format "CTS: skew round %d, target %.1f ps, arrivals %.1f to %.1f ps, %d delay buffers added, %d taken out" \
    $round $goal [lindex $times 0] [lindex $times end] [dict size $added] [llength $late]]
  if {![dict size $added]} break
  estimate_parasitics -placement
}
set delays 0
foreach inst [$block getInsts] {
  if {[string match clk_delay* [$inst getName]]} {
    incr delays
  }
}
puts "CTS: $delays delay buffers in the tree"

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $::env(VSE_FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Threshold-voltage swaps stay off, as in placement, to keep SLVT within its share of the cells. The
# tree's SLVT buffers are barred again, so that repair uses the flow's own buffers.
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
repair_timing_helper -skip_vt_swap -skip_crit_vt_swap

# LEGALISATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
