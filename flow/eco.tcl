# ECO ON THE ROUTED DATABASE
# Reads the filled, routed database and the SPEF that flow/eco_extract.tcl wrote from it in a session of
# its own (extraction drops the router's patches from the database in memory, and the incremental
# route then reports them as violations), and times each corner on it.
# Where setup or hold misses its margin, a pin is over its slew or capacitance limit, or a clock pin
# over the ECO's clock slew target, it repairs them, places only the new and resized cells,
# unroutes the nets whose pins changed, and routes them again incrementally. The result is written as
# 5_eco.odb, which the final stage reads, if the patch is taken.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join $::env(VSE_FLOW) layer_rc.tcl]
set_propagated_clock [all_clocks]
# The repair uses the cells that the flow's other stages may use.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set setup_margin $::env(VSE_ECO_SETUP_MARGIN)
set hold_margin $::env(VSE_ECO_HOLD_MARGIN)
set spef [file join $::env(RESULTS_DIR) 5_eco_in.spef]
set clock_slew_target $::env(VSE_ECO_CLOCK_SLEW)

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Pins over the Liberty's slew and capacitance limits, at any corner.
proc electrical_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc electrical_text {counts} {
  return [format "%d pins over the slew limit, %d over the capacitance limit" {*}$counts]
}

# CLOCK SLEW
# Sign-off holds clock slew to 60 ps at TT, and this session times SS and FF. In the run of the record
# "Second closure pass" the worst clock pin at TT, 60.8 ps, behind a gate that drives 32 flops within
# 8 um, read 77.0 ps at SS, so the ECO holds every register and gate clock pin to a target at SS that
# stands about 5 ps under the limit at TT. The driver of each pin over it is sized up, or shares its
# loads with a copy of itself where it has no larger size.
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

# A clock buffer already at its largest size shares its loads with a copy of itself. The loads fall into
# two groups around the two that lie farthest apart; the copy takes the group farther from the buffer,
# and each of the two goes to the centre of its group. Both stay at the same level of the tree, so no
# load gets a buffer delay more. In the run of the record "Release 1.3" clknet_3_7_0_clk_root spanned
# 158 um of macro clock buffers and leaves from one BUFx16f, and read 92.8 ps at its far loads at SS.
proc split_clock_driver {name} {
  set block $::block
  set inst [$block findInst $name]
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 4} {
    puts "ECO: clock driver $name has [llength $loads] loads, too few to share"
    return {}
  }
  set points {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set far 0
  set seeds {0 1}
  for {set i 0} {$i < [llength $points]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
      lassign [lindex $points $i] x0 y0
      lassign [lindex $points $j] x1 y1
      set distance [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
      if {$distance > $far} {
        set far $distance
        set seeds [list $i $j]
      }
    }
  }
  set centres [list [lindex $points [lindex $seeds 0]] [lindex $points [lindex $seeds 1]]]
  for {set round 0} {$round < 10} {incr round} {
    set groups {{} {}}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance {}
      foreach centre $centres index {0 1} {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    foreach group $groups {
      set sx 0
      set sy 0
      foreach point $group {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  lassign [$inst getLocation] ix iy
  set away 0
  set away_distance -1
  foreach centre $centres index {0 1} {
    lassign $centre cx cy
    set distance [expr {abs($ix - $cx) + abs($iy - $cy)}]
    if {$distance > $away_distance} {
      set away $index
      set away_distance $distance
    }
  }
  set master [$inst getMaster]
  set copy [odb::dbInst_create $block $master "${name}_share"]
  set copy_net [odb::dbNet_create $block "[$net getName]_share"]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm Y] connect $copy_net
  set moved 0
  foreach iterm $loads point $points {
    lassign $point x y
    lassign [lindex $centres $away] ax ay
    lassign [lindex $centres [expr {1 - $away}]] hx hy
    if {abs($x - $ax) + abs($y - $ay) < abs($x - $hx) + abs($y - $hy)} {
      $iterm disconnect
      $iterm connect $copy_net
      incr moved
    }
  }
  set half [expr {[$master getWidth] / 2}]
  lassign [lindex $centres $away] ax ay
  $copy setLocation [expr {$ax - $half}] $ay
  $copy setPlacementStatus PLACED
  lassign [lindex $centres [expr {1 - $away}]] hx hy
  $inst setLocation [expr {$hx - $half}] $hy
  puts [format "ECO: clock driver %s at its largest size shares its %d loads: %d to %s at (%.1f, %.1f), %d stay, moved to (%.1f, %.1f)" \
    $name [llength $loads] $moved [$copy getName] [expr {$ax / 1000.0}] [expr {$ay / 1000.0}] \
    [expr {[llength $loads] - $moved}] [expr {$hx / 1000.0}] [expr {$hy / 1000.0}]]
  return [list $inst $copy]
}

# PORT REGISTERS
# The port budgets count from the mean flop arrival, and the own clock report holds every port register
# within 25 ps of it at each corner. In the run of the record "Release 1.3" the routed tree put the three
# status flags 25.8 ps before the mean at SS, on a leaf net that also clocks the splat's stall register.
# The port registers of a leaf net that lie more than VSE_ECO_PORT_EARLY ps before the mean at SS share
# one delay buffer in front of their clock pins, and the rest of the net stays as it is.
set port_early $::env(VSE_ECO_PORT_EARLY)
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

# The late arrival at SS, the latest of the session's corners.
proc early_port_registers {early} {
  set sum 0.0
  set count 0
  set ports {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
    if {[dict exists $::port_clock_pins [get_full_name $pin]]} {
      lappend ports $pin $arrival
    }
  }
  set mean [expr {$sum / $count}]
  set nets [dict create]
  foreach {pin arrival} $ports {
    if {$arrival < $mean - $early} {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $nets
}

# The worst setup and hold slack of each corner, in the SDC's ps, as {corner check slack ...}.
proc corner_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    lappend slacks $corner setup [worst_slack -max -corner $corner] $corner hold [worst_slack -min -corner $corner]
  }
  return $slacks
}

proc slack_text {slacks} {
  set parts {}
  foreach {corner check slack} $slacks {
    lappend parts [format "%s %s %.1f" $corner $check $slack]
  }
  return [join $parts {; }]
}

# The worst endpoints of each corner and check, for the log.
proc report_worst {when} {
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      puts "ECO: $when: worst $check endpoints at $corner"
      report_checks -path_delay $delay -corner $corner -group_path_count 3 -format end
    }
  }
}

read_parasitics $spef
set before [corner_slacks]
puts "ECO: before: [slack_text $before]"
report_worst before
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set needs_setup [expr {$setup_slack < $setup_margin}]
set needs_hold [expr {$hold_slack < $hold_margin}]
# In the run of the record "Second closure pass", one flop's output, which also feeds a scan input
# 27 um away, came out of routing at 375 ps against the 320 ps limit at SS, where the estimate of
# global route had kept it under.
set electrical_before [electrical_counts]
puts "ECO: before: [electrical_text $electrical_before]"
set needs_design [expr {[lindex $electrical_before 0] > 0 || [lindex $electrical_before 1] > 0}]
set clock_drivers [slow_clock_drivers $clock_slew_target]
puts "ECO: before: [llength $clock_drivers] clock drivers with a clock pin over $clock_slew_target ps at SS"
set early_ports [early_port_registers $port_early]
puts "ECO: before: [dict size $early_ports] leaf nets with port registers over $port_early ps before the mean at SS"
set needs_clock [expr {[llength $clock_drivers] > 0 || [dict size $early_ports] > 0}]

if {!$needs_setup && !$needs_hold && !$needs_design && !$needs_clock} {
  puts "ECO: both corners meet their margins and no pin is over its limit; the routed database stands"
  exit
}

# What each net connects and which master each instance has, to find what the repair changed.
proc net_pins {} {
  set result [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}
proc inst_masters {} {
  set result [dict create]
  foreach inst [$::block getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

remove_fillers
set pins_before [net_pins]
set masters_before [inst_masters]

global_route -start_incremental
set shared_drivers {}
foreach name $clock_drivers {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {[dict exists $clock_larger $master]} {
    replace_cell $cell [dict get $clock_larger $master]
    puts "ECO: clock driver $name from $master to [dict get $clock_larger $master]"
  } elseif {[string match BUF* $master]} {
    lappend shared_drivers {*}[split_clock_driver $name]
  } else {
    puts "ECO: clock driver $name ($master) has no larger size in the list"
  }
}
dict for {net pins} $early_ports {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  insert_buffer -buffer_cell $::env(VSE_SKEW_BUFFER) -net $net -load_pins $pins \
    -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
    -buffer_name clk_port_delay -net_name clk_port_delay_net
  puts "ECO: [llength $pins] port registers of $net behind a delay buffer"
}
if {$needs_design} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
if {$needs_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap \
    -skip_buffer_removal -verbose
}
# Hold comes last, so that no later change undoes it; in the run of commit 8128251 a setup repair after
# it and the routing of the patch left fast-corner hold 2 ps worse than before.
if {$needs_hold} {
  repair_timing -hold -hold_margin $hold_margin -skip_vt_swap -skip_crit_vt_swap -verbose
}

# Only new and resized cells move.
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [lsearch -exact $shared_drivers $inst] < 0} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed_insts $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $changed_insts] new or resized instances"

set pins_after [net_pins]
set unrouted 0
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    set changed 1
  } else {
    set changed 0
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $changed_insts [$iterm getInst]] >= 0} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
    incr unrouted
  }
}
puts "ECO: $unrouted nets unrouted for the changed pins"

# A kept net gives up its guides, so the router can't move it. In the run of the record "Second closure
# pass", an ECO that rerouted only the nets whose pins changed stopped with DRT-1231 on the data pin of
# an untouched flop beside a resized cell, which had no access point left. So the signal nets of every
# cell within 1 um of a new or resized cell lose their wires too and keep their guides, and the router
# routes them again with the rest (that run's own ECO did so and routed; 2 um gave 2,778 nets and 7,152
# violations after the first iteration). The guides of the nets within 5 um are saved, so that a route
# that stops on a pin further out can free that pin's surroundings and route again (below).
proc near_windows {insts halo} {
  set windows {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $windows
}
proc in_windows {inst windows} {
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      return 1
    }
  }
  return 0
}
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
    lappend nets $net
  }
  return $nets
}
set micron [$block getDbUnitsPerMicron]
set near_windows [near_windows $changed_insts $micron]
set save_windows [near_windows $changed_insts [expr {5 * $micron}]]
set saved_guides [dict create]
set neighbours 0
foreach inst [$block getInsts] {
  if {![in_windows $inst $save_windows]} { continue }
  set near [in_windows $inst $near_windows]
  foreach net [signal_nets $inst] {
    set name [$net getName]
    if {[dict exists $rerouted $name] || [llength [$net getGuides]] == 0} { continue }
    if {!$near} {
      if {![dict exists $saved_guides $name]} {
        set guides {}
        foreach guide [$net getGuides] {
          lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
        }
        dict set saved_guides $name $guides
      }
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
    incr neighbours
  }
}
puts "ECO: $neighbours nets of neighbouring cells unrouted, their guides kept; guides of [dict size $saved_guides] more nets saved"

# A kept wire that passes over a new or resized cell can't move. In the run of the ECO above (1 um halo,
# commit 8128251) the route ended at 5 shorts on M2 and M3 after 4,246, 99, 39 and 5, such as a
# sequencer net's M2 wire across a resized clock gate. So every net whose routing comes within 1 um of
# a new or resized cell is routed again too, from its guides.
set path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL" || [llength [$net getGuides]] == 0} { continue }
  set hit 0
  $path_itr begin $wire
  while {!$hit && [$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      foreach window $near_windows {
        lassign $window x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          set hit 1
          break
        }
      }
      if {$hit} { break }
    }
  }
  if {$hit} {
    odb::dbWire_destroy $wire
    dict set rerouted [$net getName] 1
    incr crossing
  }
}
puts "ECO: $crossing more nets with routing within 1 um of a new or resized cell unrouted, their guides kept"

global_route -end_incremental

# The detailed router routes every net that has guides, and the database keeps the guides of the first
# global route, so a net that keeps its wires gives up its guides; only the unrouted nets are routed.
# A kept net with a non-default rule is checked against that rule but can't be moved: in the run of the
# record "Second closure pass" the route stopped at 31 M1 and M2 spacing violations, every one between
# the top of the clock tree (trunk, root and first-level nets, which keep twice the spacing) and the
# VDD and VSS rails, after 1,300, 83 and 51. Those wires were routed clean under the rule and stay as
# they are, so a kept net gives up its rule for the incremental route, and gets it back after it.
set kept 0
set kept_ndr {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} { continue }
  if {[$net getWire] ne "NULL"} {
    # Every kept net's guides are saved, so that a route that stops on any pin can free its surroundings.
    if {![dict exists $saved_guides [$net getName]]} {
      set guides {}
      foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
      }
      dict set saved_guides [$net getName] $guides
    }
    $net clearGuides
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend kept_ndr $net $rule
      $net setNonDefaultRule NULL
    }
    incr kept
  }
}
puts "ECO: $kept routed nets keep their wires, [expr {[llength $kept_ndr] / 2}] of them without their non-default rule"

# The first iterations of the incremental route take about fourteen minutes each with 12 threads, the
# later ones two to three (4,246, 99, 39 and 5 violations in the run of commit 8128251). In the run of
# commit 064840b the route went from 6,963 to 488, 281, 191, 182, 180 and 180, 34 of them Recheck
# markers of regions not yet finished, with the router's later, costlier iterations not yet reached. So
# the route stops after twelve iterations, and a patch that is not clean by then is rejected below.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -droute_end_iter 12]
foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k \
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $var]} {
    lappend route_args $flag $::env($var)
  }
}
# A router that stops on a pin without an access point (DRT-1231) gets that pin's surroundings freed:
# the signal nets of every cell within 1 um of the pin's cell lose their wires, get their saved guides
# back, and the route starts again, twice at most. Any other stop rejects the patch, so that the final
# stage still reads the routed database.
# The pin's name comes as the router prints it, with the database's escapes, which findInst needs.
proc access_point_pin {message} {
  set pin {}
  foreach {-> found} [regexp -all -inline {Pin (\S+) does not have access point} $message] {
    set pin $found
  }
  return $pin
}
# The error itself carries only its code, and the log file behind the flow's pipe may not hold the line
# yet (in the run of commit f846140 the pin was not found), so the router's messages are copied into a
# string as they are printed.
proc route_once {route_args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set messages [utl::teeStringEnd]
  return [list $failed $message $messages]
}
# The router keeps off the cells' off-grid V1 cuts here too (flow/v1_keepout.tcl).
source [file join $::env(VSE_FLOW) v1_keepout.tcl]
vse_v1_keepout_add $::env(VSE_V1_KEEPOUT_CELLS)
set attempt 0
while {[lindex [set outcome [route_once $route_args]] 0]} {
  lassign $outcome -> message messages
  incr attempt
  set pin [access_point_pin $messages]
  set inst NULL
  if {$pin ne {}} {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
  }
  if {$attempt > 2 || $inst eq "NULL"} {
    puts "ECO: patch rejected (the router stopped: $message); the routed database stands"
    file delete $spef
    exit
  }
  set windows [near_windows [list $inst] $micron]
  set freed 0
  foreach other [$block getInsts] {
    if {![in_windows $other $windows]} { continue }
    foreach net [signal_nets $other] {
      set name [$net getName]
      if {[dict exists $rerouted $name] || ![dict exists $saved_guides $name]} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      foreach guide [dict get $saved_guides $name] {
        odb::dbGuide_create $net {*}$guide
      }
      dict set rerouted $name 1
      incr freed
    }
  }
  if {$freed == 0} {
    puts "ECO: patch rejected (the router stopped on $pin, and no saved net lies around it); the routed database stands"
    file delete $spef
    exit
  }
  puts "ECO: the router stopped on $pin without an access point; $freed nets around it unrouted with their guides, route again"
}
vse_v1_keepout_remove
foreach {net rule} $kept_ndr {
  $net setNonDefaultRule $rule
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# A patch is taken only if the router leaves it clean, no more pins are over a limit, and no slack gets
# worse, except where it stays above its margin. Otherwise 5_eco.odb is not written, and the final
# stage reads the routed database as it was.
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
if {![file exists $drc_report]} {
  error "ECO: the router wrote no report $drc_report"
}
set report_file [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report_file]]
close $report_file
puts "ECO: $violations router violations"

set candidate $::env(RESULTS_DIR)/5_eco_candidate
orfs_write_db $candidate.odb
write_sdc -no_timestamp $candidate.sdc

# Extraction drops the router's patches in memory, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_parasitics $spef
set after [corner_slacks]
report_worst after
set electrical_after [electrical_counts]
set clock_drivers_after [slow_clock_drivers $clock_slew_target]
puts "ECO: after: [llength $clock_drivers_after] clock drivers with a clock pin over $clock_slew_target ps at SS"
set early_ports_after [early_port_registers $port_early]
puts "ECO: after: [dict size $early_ports_after] leaf nets with port registers over $port_early ps before the mean at SS"
puts "ECO: before: [slack_text $before]; [electrical_text $electrical_before]"
puts "ECO: after: [slack_text $after]; [electrical_text $electrical_after]"
file delete $spef

set worse {}
foreach {corner check slack} $before {corner_after check_after slack_after} $after {
  set margin [expr {$check eq "setup" ? $setup_margin : $hold_margin}]
  if {$slack_after < $slack - 0.05 && $slack_after < $margin} {
    lappend worse "$corner $check"
  }
}
foreach kind {slew capacitance} count_before $electrical_before count_after $electrical_after {
  if {$count_after > $count_before} {
    lappend worse "$kind limit"
  }
}
if {[llength $clock_drivers_after] > [llength $clock_drivers]} {
  lappend worse "clock slew"
}
if {[dict size $early_ports_after] > [dict size $early_ports]} {
  lappend worse "port registers"
}
if {$violations || [llength $worse]} {
  puts "ECO: patch rejected ([llength $worse] checks worse: [join $worse {, }]); the routed database stands"
  file delete $candidate.odb $candidate.sdc
  exit
}
file rename -force $candidate.odb $::env(RESULTS_DIR)/5_eco.odb
file rename -force $candidate.sdc $::env(RESULTS_DIR)/5_eco.sdc
puts "ECO: patch taken"
