# Border colour ECO: inserts the BORDER register and the position-0 hole select into release 1.1's final
# database, places the new cells in free sites, stitches the new flops into the scan chains and repairs
# the changed nets. Writes 5_eco_placed.odb and the list of changed nets for eco/route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
source [file join $::env(VSE_FLOW) layer_rc.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set bits 30

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A register's nets of either polarity: its QN net and every net behind buffers and inverters.
# Returns {net inverted ...}, with inverted 1 for QN.
proc register_nets {flop} {
  set result {}
  set queue [list [pin_net $flop QN] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    lappend result $net $inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [pin_net $load Y] $inverted
      } elseif {[string match INV* $master]} {
        lappend queue [pin_net $load Y] [expr {!$inverted}]
      }
    }
  }
  return $result
}

# The net of the wanted polarity whose pins lie nearest to a point, so that a new load adds little wire.
proc net_distance {net point} {
  set best -1
  foreach iterm [$net getITerms] {
    set here [distance [center [$iterm getInst]] $point]
    if {$best < 0 || $here < $best} {
      set best $here
    }
  }
  return $best
}

proc nearest_net {flop inverted point} {
  set best NULL
  set best_distance 0
  foreach {net polarity} [register_nets $flop] {
    if {$polarity != $inverted} { continue }
    set here [net_distance $net $point]
    if {$best eq "NULL" || $here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  if {$best eq "NULL"} {
    error "ECO: [$flop getName] has no net of polarity $inverted"
  }
  return $best
}

set new_insts {}
set touched_nets [dict create]

proc add_inst {master name point} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  if {$inst eq "NULL"} {
    error "ECO: could not create $name"
  }
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

# A net never takes an instance's name, or the netlist written from the database does not read.
proc add_net {name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "ECO: net $name would have an instance's name"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: could not create net $name"
  }
  dict set ::touched_nets $name 1
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

# START CELLS
# Registers and gates of release 1.1 that the change reads or joins.
set tolerance_gate [find_inst {u_config/u_tolerance_gate.u_icg}]
set write_valid [find_inst {u_config/write_valid$_SDFF_PP0_}]
set bank_reset [find_inst {u_config/bank_reset$_DFF_P_}]
set partial_hole [find_inst {u_normalizer/partial_hole$_DFF_P_}]
for {set bit 0} {$bit < 8} {incr bit} {
  set write_address($bit) [find_inst "u_config/write_address\\\[$bit\\\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 11} {incr bit} {
  set partial_pos($bit) [find_inst "u_normalizer/partial_pos\\\[$bit\\\]\$_DFF_P_"]
}
for {set bit 0} {$bit < $bits} {incr bit} {
  set bus($bit) [find_inst "u_config/bus\\\[$bit\\\]\$_SDFF_PP0_"]
  set color($bit) [find_inst "u_normalizer/norm_color\\\[$bit\\\]\$_SDFFCE_PP0P_"]
}

# Fill comes out, so that the new cells can take its sites. Decap stays where it is.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "ECO: $fillers filler cells removed"

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# BORDER REGISTER
# The gate is the flow's gate cell, clocked from the net that clocks u_tolerance_gate, which the tree
# balances for a gate, and its 30 flops sit around it.
set gate_point [center $tolerance_gate]
set clock_net [pin_net $tolerance_gate CLK]
set gate [add_inst $::env(VSE_GATE_CELL) {u_config/u_border_gate.u_icg} $gate_point]
join_pin $gate CLK $clock_net
join_pin $gate SE [pin_net $tolerance_gate SE]
set border_clock [add_net {u_config/border_clock}]
join_pin $gate GCLK $border_clock

# The bank reset opens the gate while the bus is clear, as for every other bank, so the flops need no
# reset of their own. Each flop loads its bus bit from the nearest net of the bus bit's tree.
set flop_master [[[find_inst {u_config/cfg_tolerance\[0\]$_DFF_P_}] getMaster] getName]
for {set bit 0} {$bit < $bits} {incr bit} {
  set flop [add_inst $flop_master "u_config/cfg_border\\\[$bit\\\]\$_DFF_P_" $gate_point]
  set border($bit) $flop
  join_pin $flop CLK $border_clock
  join_pin $flop D [nearest_net $bus($bit) 0 $gate_point]
  set border_inverted($bit) [add_net "u_config/cfg_border_n\\\[$bit\\\]"]
  join_pin $flop QN $border_inverted($bit)
}

# WRITE DECODE
# enable = (write_valid & address == 0x05) | bank_reset, from the registers' QN outputs.
set address_point [centroid [list [center $write_address(0)] [center $write_address(7)]]]
set decode_high [add_inst AND5x1_ASAP7_75t_R {u_config/border_decode_high} $address_point]
foreach pin {A B C D E} bit {3 4 5 6 7} {
  join_pin $decode_high $pin [pin_net $write_address($bit) QN]
}
set decode_high_net [add_net {u_config/border_decode_high_out}]
join_pin $decode_high Y $decode_high_net

set decode_low [add_inst NOR3x1_ASAP7_75t_R {u_config/border_decode_low} $address_point]
join_pin $decode_low A [pin_net $write_address(0) QN]
join_pin $decode_low B [pin_net $write_address(2) QN]
join_pin $decode_low C [pin_net $write_valid QN]
set decode_low_net [add_net {u_config/border_decode_low_out}]
join_pin $decode_low Y $decode_low_net

set decode_miss [add_inst NAND3x1_ASAP7_75t_R {u_config/border_decode_miss} $address_point]
join_pin $decode_miss A $decode_high_net
join_pin $decode_miss B $decode_low_net
join_pin $decode_miss C [pin_net $write_address(1) QN]
set decode_miss_net [add_net {u_config/border_decode_miss_out}]
join_pin $decode_miss Y $decode_miss_net

set enable [add_inst NAND2x1_ASAP7_75t_R {u_config/border_enable} $address_point]
join_pin $enable A $decode_miss_net
join_pin $enable B [pin_net $bank_reset QN]
join_pin $enable Y [add_net {u_config/u_border_gate.enable}]
join_pin $gate ENA [$::block findNet {u_config/u_border_gate.enable}]

# HOLE AT POSITION 0
# select = partial_hole & partial_pos == 0, from the registers' QN outputs.
set position_point [centroid [list [center $partial_pos(0)] [center $partial_pos(10)]]]
set position_low [add_inst AND5x1_ASAP7_75t_R {u_normalizer/border_position_low} $position_point]
foreach pin {A B C D E} bit {0 1 2 3 4} {
  join_pin $position_low $pin [pin_net $partial_pos($bit) QN]
}
set position_low_net [add_net {u_normalizer/border_position_low_out}]
join_pin $position_low Y $position_low_net

set position_high [add_inst AND5x1_ASAP7_75t_R {u_normalizer/border_position_high} $position_point]
foreach pin {A B C D E} bit {5 6 7 8 9} {
  join_pin $position_high $pin [pin_net $partial_pos($bit) QN]
}
set position_high_net [add_net {u_normalizer/border_position_high_out}]
join_pin $position_high Y $position_high_net

set position_miss [add_inst NAND3x1_ASAP7_75t_R {u_normalizer/border_position_miss} $position_point]
join_pin $position_miss A $position_low_net
join_pin $position_miss B $position_high_net
join_pin $position_miss C [pin_net $partial_pos(10) QN]
set position_miss_net [add_net {u_normalizer/border_position_miss_out}]
join_pin $position_miss Y $position_miss_net

set color_points {}
for {set bit 0} {$bit < $bits} {incr bit} {
  lappend color_points [center $color($bit)]
}
set select_point [centroid [list $position_point [center $partial_hole] [centroid $color_points]]]
set select [add_inst NOR2x1_ASAP7_75t_R {u_normalizer/border_select} $select_point]
join_pin $select A $position_miss_net
join_pin $select B [pin_net $partial_hole QN]
set select_net [add_net {u_normalizer/border_select_out}]
join_pin $select Y $select_net

# MULTIPLEXERS
# Where the select is high the start logic already gives zero (the hole branch at position 0), so the
# multiplexer in front of each norm_color D pin reduces to D = start | (select & BORDER).
for {set bit 0} {$bit < $bits} {incr bit} {
  set output [add_inst INVx1_ASAP7_75t_R "u_config/border_output_$bit" $gate_point]
  join_pin $output A $border_inverted($bit)
  set border_net [add_net "cfg_border\\\[$bit\\\]"]
  join_pin $output Y $border_net

  set flop $color($bit)
  set start_net [pin_net $flop D]
  set mux [add_inst AO21x1_ASAP7_75t_R "u_normalizer/border_mux_$bit" [center $flop]]
  join_pin $mux A1 $select_net
  join_pin $mux A2 $border_net
  join_pin $mux B $start_net
  [$flop findITerm D] disconnect
  set mux_net [add_net "u_normalizer/border_mux_out_$bit"]
  join_pin $mux Y $mux_net
  join_pin $flop D $mux_net
}

# PLACEMENT
# Only the new cells move: the start cells are locked while the legaliser runs.
proc legalise {movable} {
  set moving [dict create]
  foreach inst $movable {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalise $new_insts

# The gate goes to the centre of its flops, and the output inverters beside their flops.
set flop_points {}
for {set bit 0} {$bit < $bits} {incr bit} {
  lappend flop_points [center $border($bit)]
}
lassign [centroid $flop_points] x y
$gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
for {set bit 0} {$bit < $bits} {incr bit} {
  lassign [[$border($bit) getBBox] xMax] x
  [$block findInst "u_config/border_output_$bit"] setLocation $x [[$border($bit) getBBox] yMin]
}
legalise [concat [list $gate] [lmap bit [lsort -integer [array names border]] {$block findInst "u_config/border_output_$bit"}]]
puts "ECO: gate at [lmap v [center $gate] {expr {$v / double($micron)}}], centre of its flops at [lmap v [centroid $flop_points] {expr {$v / double($micron)}}]"

# SCAN CHAINS
# Each chain takes its share of the new flops so that the chains differ by one flop at most. A chain's
# share goes in where the chain passes nearest to them, between two flops that it links now.
set chains {}
set chain_file [open $::env(VSE_ECO_CHAINS_IN)]
# Flop names carry the database's escapes, so a line is taken as a string, not as a list.
foreach line [split [read $chain_file] "\n"] {
  set line [string trim $line]
  if {[string match "chain *" $line]} {
    lappend chains [list [lrange [split $line] 0 3] {}]
  } elseif {$line ne ""} {
    lset chains end 1 [concat [lindex $chains end 1] [list [find_inst $line]]]
  }
}
close $chain_file

set total $bits
foreach chain $chains {
  incr total [llength [lindex $chain 1]]
}
set base [expr {$total / [llength $chains]}]
set longer [expr {$total % [llength $chains]}]
# The longest chains now are the ones that end one flop longer.
set order [lsort -integer -decreasing -index 1 [lmap chain $chains {list [lindex $chain 0 1] [llength [lindex $chain 1]]}]]
set shares [dict create]
foreach entry $order {
  lassign $entry index length
  set target [expr {$base + ($longer > 0 ? 1 : 0)}]
  incr longer -1
  dict set shares $index [expr {$target - $length}]
}

# The new flops in rows, alternating direction from row to row, so that each share is a compact run.
set row_height [[$border(0) getMaster] getHeight]
set keyed {}
for {set bit 0} {$bit < $bits} {incr bit} {
  lassign [center $border($bit)] x y
  set row [expr {$y / $row_height}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $border($bit)]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

set next 0
set chain_out [open $::env(VSE_ECO_CHAINS_OUT) w]
foreach chain $chains {
  lassign $chain header flops
  set index [lindex $header 1]
  set share [lrange $ordered $next [expr {$next + [dict get $shares $index] - 1}]]
  incr next [llength $share]
  set first [center [lindex $share 0]]
  set last [center [lindex $share end]]
  set best -1
  set best_cost 0
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    set before [center [lindex $flops $position]]
    set after [center [lindex $flops [expr {$position + 1}]]]
    set cost [expr {[distance $before $first] + [distance $last $after] - [distance $before $after]}]
    if {$best < 0 || $cost < $best_cost} {
      set best $position
      set best_cost $cost
    }
  }
  # The way out to the new flops starts at a buffer beside the flop that the chain reached, so that
  # the start net keeps its length; the way back is the last new flop's own output.
  set after [lindex $flops [expr {$best + 1}]]
  set previous [pin_net $after SI]
  [$after findITerm SI] disconnect
  set leg [add_inst BUFx2_ASAP7_75t_R "scan_border_leg_$index" [center $after]]
  join_pin $leg A $previous
  set previous [add_net "scan_border_leg_out_$index"]
  join_pin $leg Y $previous
  foreach flop $share {
    join_pin $flop SI $previous
    set previous [pin_net $flop QN]
  }
  join_pin $after SI $previous
  set flops [concat [lrange $flops 0 $best] $share [lrange $flops [expr {$best + 1}] end]]
  puts $chain_out "[join $header] [llength $flops]"
  foreach flop $flops {
    puts $chain_out [$flop getName]
  }
  puts "ECO: chain $index takes [llength $share] flops after [[lindex $flops $best] getName], [format %.1f [expr {$best_cost / double($micron)}]] um more wire, [llength $flops] flops"
}
close $chain_out
if {$next != $bits} {
  error "ECO: $next of $bits new flops on the chains"
}

# The scan enable of each new flop comes from the net that serves the nearest start flop.
set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_insts [$inst getName]]} {
    lappend start_flops $inst
  }
}
foreach flop [lmap bit [lsort -integer [array names border]] {set border($bit)}] {
  set nearest NULL
  set nearest_distance 0
  foreach inst $start_flops {
    set here [distance [center $inst] [center $flop]]
    if {$nearest eq "NULL" || $here < $nearest_distance} {
      set nearest $inst
      set nearest_distance $here
    }
  }
  join_pin $flop SE [pin_net $nearest SE]
}
global_connect

# REPAIR
# Only the changed nets may be repaired: every other net is held as it is. The repair may reconnect a
# start cell's pin to a new buffer, but must not size a start cell, which would have to move.
set held {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}
# The paths that start or end at a new flop.
proc report_worst {when} {
  set flops [get_cells -quiet {u_config/cfg_border*}]
  foreach {check delay} {setup max hold min} {
    puts "ECO: $when: worst $check paths through the new flops"
    report_checks -path_delay $delay -through [get_pins -of_objects $flops -filter "direction == output"] \
      -group_path_count 3 -format end
    report_checks -path_delay $delay -to [get_pins -of_objects $flops -filter "direction == input"] \
      -group_path_count 3 -format end
  }
}
# Timing here rests on placement parasitics for every net, which read some start paths a few ps worse
# or better than their extracted timing; the paths of the new cells are judged, and the routed ECO is
# timed again with extracted parasitics.
estimate_parasitics -placement
report_worst placed
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
# Setup is not repaired here: every new path has several hundred ps to spare at placement. The scan
# paths back from the new flops get hold repair, and only on the new nets; in a trial without it the
# flops after them missed hold by up to 16 ps at FF, since the new gate clocks 30 to 50 ps before the
# gated flops of the banks where the chains go on.
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_timing -hold -hold_margin 5 -skip_vt_swap -skip_crit_vt_swap -verbose
foreach object $held {
  $object setDoNotTouch 0
}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $start_masters $name] -> [[$inst getMaster] getName]"
  }
}
if {[llength $resized]} {
  error "ECO: the repair sized [llength $resized] start cells: [join $resized {, }]"
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend added $inst
  }
}
legalise $added
estimate_parasitics -placement
puts "ECO: repaired: with placement parasitics the whole block reads setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_worst repaired
puts "ECO: [llength $added] cells added"

# The nets of every added cell and every net whose pins changed are routed again.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set added_file [open $::env(RESULTS_DIR)/5_eco_added.txt w]
puts $added_file [join [lmap inst $added {$inst getName}] "\n"]
close $added_file
set changed_file [open $::env(RESULTS_DIR)/5_eco_changed.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $changed_file $name
  }
}
close $changed_file
puts "ECO: [dict size $touched_nets] nets changed"

orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_placed.sdc
