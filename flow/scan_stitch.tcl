# ORFS sources this file inside a procedure, so what the procedures below share is global.
global block band_height buffer_master
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set chain_count 8
set band_height [expr {round(5.0 * $dbu)}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in row bands, alternating direction from band to band; upward or downward overall.
proc serpentine {flops direction} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set band [expr {$y / $::band_height}]
    lappend keyed [list $band $x $inst]
  }
  set order [expr {$direction eq "up" ? "-increasing" : "-decreasing"}]
  set ordered {}
  set bands [lsort -integer -unique $order [lmap entry $keyed {lindex $entry 0}]]
  set forward 1
  foreach band $bands {
    set members [lsearch -all -inline -index 0 -integer $keyed $band]
    set members [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    foreach entry $members { lappend ordered [lindex $entry 2] }
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc add_buffer {name x y} {
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# COLLECT
set keyed_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend keyed_flops [list [lindex [center $inst] 0] $inst]
  }
}
set keyed_flops [lsort -integer -index 0 $keyed_flops]
set total [llength $keyed_flops]
if {$total < $chain_count} {
  error "SCAN: only $total scan flops"
}

# STITCH
# The scan flops are split by x into eight stripes of equal count, one chain each. A chain climbs the
# west half of its stripe and comes back down the east half, so that both ends lie near its pins on
# the south edge. SDFH has only QN, so every stage inverts.
set chain_file [open $::env(VSE_SCAN_CHAINS) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set stripe [lmap entry [lrange $keyed_flops $first $last] {lindex $entry 1}]
  set half [expr {[llength $stripe] / 2}]
  set ordered [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] up] \
    [serpentine [lrange $stripe $half end] down]]

  # The input port gets a buffer of its own, unless port buffering already gave it one.
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_port getNet]
  set start_net ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set start_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$start_net eq "" || $start_net eq "NULL"} {
    lassign [port_location $input_port] x y
    set buffer [add_buffer "scan_in_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $input_net
    set start_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $start_net
  }

  set previous $start_net
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
    }
    set previous [$output getNet]
  }

  # The output port is driven by a buffer from the last flop. The tie that held it low goes.
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$output_port getNet]
  set driver ""
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [is_buffer $driver]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  } else {
    lassign [port_location $output_port] x y
    set buffer [add_buffer "scan_out_buffer_$chain" $x $y]
    set tie_net $output_net
    if {$driver ne ""} {
      set output_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
      $output_port disconnect
      $output_port connect $output_net
    }
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
  }
  if {$tie_net ne "" && $tie_net ne "NULL" && $tie_net ne $output_net} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $ordered]"
  foreach flop $ordered {
    puts $chain_file [$flop getName]
  }
  puts "SCAN: chain $chain, [llength $ordered] flops"
}
close $chain_file
puts "SCAN: $total flops in $chain_count chains, order written to $::env(VSE_SCAN_CHAINS)"

# SUPPLIES
# The buffers added here and by the placer's repairs join the supply nets.
global_connect
