# CLOCK GATE COPIES
# The tree is built for the root net alone (CTS_ARGS), so that every clock gate drives its flops directly
# instead of a deep tree of its own. A gate is copied, one copy for each cluster of its flops cut by
# location, until no copy has more than VSE_GATE_SINKS flops or spans more than VSE_GATE_SPAN um. The
# copies share the gate's clock and enable nets.
set clock_net [[$block findBTerm clk_core] getNet]

set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flops [[sta::sta_to_db_inst $cell] getId] 1
}

# Halves a list of {iterm x y} across its longer side until no part has more than limit entries or
# spans more than span (width and height together, in database units).
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [dict exists $flops [$inst getId]]} continue
  lappend gates $inst
}

# Every gate is swapped to VSE_GATE_CELL, whose drive carries its flops without a tree below it.
set gate_master [[ord::get_db] findMaster $::env(VSE_GATE_CELL)]
set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set output ""
  foreach pin [$gate getITerms] {
    if {[$pin isOutputSignal]} {
      set output $pin
    }
  }
  set gated_net [$output getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  set clusters [split_sinks $sinks $::env(VSE_GATE_SINKS) [expr {$::env(VSE_GATE_SPAN) * $dbu}]]
  # Global placement leaves a gate near its enable logic, up to 80 um from its flops, and the clock
  # edge at the far flops then broke the slew limit. Every gate moves to the centre of its flops.
  $gate setLocation {*}[centre [lindex $clusters 0]]
  if {[llength $clusters] == 1} continue
  for {set index 1} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
    foreach pin [$gate getITerms] {
      set name [[$pin getMTerm] getName]
      if {$pin eq $output} {
        [$copy findITerm $name] connect $net
      } elseif {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
        [$copy findITerm $name] connect [$pin getNet]
      }
    }
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[centre $cluster]
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts "CTS: [$gate getName] with [llength $sinks] flops split into [llength $clusters] gates"
}
global_connect
puts "CTS: $copies clock gate copies"

# ENABLE BUFFERS
# The copies of one gate share its enable net, which then spans the whole unit: the warp's stage gate
# has over 150 copies, and its enable from the output stall arrived 130 ps late with a slow edge. The
# enable pins of a gate with many copies are cut into clusters by location, and each cluster gets a
# buffer of its own.
set enable_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] eq "NULL"} continue
  lassign [$iterm getAvgXY] found x y
  dict lappend enable_pins [[$iterm getNet] getName] [list $pin $x $y]
}
set enable_buffers 0
dict for {net_name sinks} $enable_pins {
  if {[llength $sinks] <= $::env(VSE_ENABLE_SINKS)} continue
  foreach cluster [split_sinks $sinks $::env(VSE_ENABLE_SINKS) [expr {$::env(VSE_ENABLE_SPAN) * $dbu}]] {
    lassign [centre $cluster] x y
    insert_buffer -buffer_cell $::env(VSE_ENABLE_BUFFER) -net [get_nets -of_objects [lindex $cluster 0 0]] -load_pins [lmap sink $cluster {lindex $sink 0}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name enable_buffer -net_name enable_net
    incr enable_buffers
  }
}
puts "CTS: $enable_buffers enable buffers"
