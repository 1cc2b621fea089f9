# Incremental routing of the border colour ECO: the changed nets of eco/insert.tcl and the nets around
# the new cells are routed again, every other wire stays. Writes 5_route.odb for the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_placed.sdc
source [file join $::env(VSE_FLOW) layer_rc.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set changed [dict create]
set changed_file [open $::env(RESULTS_DIR)/5_eco_changed.txt]
foreach name [split [string trim [read $changed_file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  dict set changed $name $net
}
close $changed_file

set new_insts {}
set added_file [open $::env(RESULTS_DIR)/5_eco_added.txt]
foreach name [split [string trim [read $added_file]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  lappend new_insts $inst
}
close $added_file
puts "ECO: [dict size $changed] changed nets, [llength $new_insts] new cells"

# NETS TO ROUTE
# The changed nets, and, as in the routed-database ECO of the flow, the signal nets of every cell within
# 1 um of a new cell and every net with routing within 1 um of one, because a kept wire across a new
# cell's pins can't move. The final database of release 1.1 keeps no guides for most nets, so each of
# these nets is routed again from new guides.
proc near_windows {insts halo} {
  set windows {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $windows
}
# The windows are binned on a 10 um grid, since every wire of the block is tested against them.
proc bin_windows {windows} {
  set bins [dict create]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
      for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
        dict lappend bins $x,$y $window
      }
    }
  }
  return $bins
}
proc in_windows {box bins} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
    for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
      if {![dict exists $bins $x,$y]} { continue }
      foreach window [dict get $bins $x,$y] {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
          return 1
        }
      }
    }
  }
  return 0
}
set bin [expr {10 * $micron}]
set windows [bin_windows [near_windows $new_insts $micron]]
set rerouted $changed
set neighbours 0
foreach inst [$block getInsts] {
  if {![in_windows [$inst getBBox] $windows]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
    if {[dict exists $rerouted [$net getName]]} { continue }
    dict set rerouted [$net getName] $net
    incr neighbours
  }
}
puts "ECO: $neighbours nets of cells within 1 um of a new cell"

set path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set hit 0
  $path_itr begin $wire
  while {!$hit && [$path_itr getNextPath $wire_path]} {
    while {[$path_itr getNextShape $path_shape]} {
      if {[in_windows [$path_shape cget -shape] $windows]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set rerouted [$net getName] $net
    incr crossing
  }
}
puts "ECO: $crossing more nets with routing within 1 um of a new cell"

# GLOBAL ROUTE
# The insertion ran in a session of its own, so the global router has no state to route incrementally
# from. The nets to route lose their wires, and the global router, with the flow's settings, routes
# the nets that have none and leaves the wired ones as they are.
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source [file join $::env(VSE_FLOW) route_global.tcl]
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

set unguided {}
dict for {name net} $rerouted {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "ECO: [llength $unguided] nets to route have no guides after global routing: [lrange $unguided 0 9]"
}

# The detailed router routes every net that has guides, so a kept net gives up its guides, and its
# non-default rule until the route ends (flow/eco.tcl gives the reasons).
set kept 0
set ::kept_ndr {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} { continue }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend kept_ndr $net $rule
      $net setNonDefaultRule NULL
    }
    incr kept
  }
}
puts "ECO: [dict size $rerouted] nets to route, $kept routed nets keep their wires, [expr {[llength $kept_ndr] / 2}] of them without their non-default rule"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -droute_end_iter 20]
foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k \
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $var]} {
    lappend route_args $flag $::env($var)
  }
}
source [file join $::env(VSE_FLOW) v1_keepout.tcl]
vse_v1_keepout_add $::env(VSE_V1_KEEPOUT_CELLS)

# A router that stops on a pin without an access point (DRT-1231) gets that pin's surroundings freed:
# the signal nets of every cell within 2 um of the pin's cell lose their wires and get guides from
# another global route of the wireless nets, and the route starts again, three times at most. In the
# first run of this ECO the route stopped so in its third iteration, on the scan input of
# u_config/g_phase[12].vcoef[19], after 5,565 and 193 violations. The router writes nothing back when
# it stops, so the nets to route are still without wires. The pin's name comes with the database's
# escapes, which findInst needs, and the router's messages are copied as they are printed, since the
# error carries only its code.
proc access_point_pin {messages} {
  set pin {}
  foreach {-> found} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {
    set pin $found
  }
  return $pin
}
proc route_once {route_args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set messages [utl::teeStringEnd]
  return [list $failed $message $messages]
}
# Frees nets for another route: each loses its wire and gets back its non-default rule.
proc free_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach {kept_net kept_rule} $::kept_ndr {
    if {$kept_net eq $net} {
      $net setNonDefaultRule $kept_rule
    }
  }
  dict set ::rerouted [$net getName] $net
}
# Frees the signal nets of every cell that meets one of the windows {x0 y0 x1 y1 ...}.
proc free_around {windows} {
  set freed 0
  set around [bin_windows $windows]
  foreach other [$::block getInsts] {
    if {![in_windows [$other getBBox] $around]} { continue }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
      if {[$net getWire] eq "NULL"} { continue }
      free_net $net
      incr freed
    }
  }
  return $freed
}

# A route that ends with violations gets another pass, twice at most. In the run of commit 5a3ba55 the
# router ended at 411 violations after 753, 577, 424 and then sixteen iterations without a change,
# each of under a second: the markers lay between the new wires and kept wires, and the router moves
# only nets that it routes. So the nets named in each marker, and the nets of every cell within 1 um of
# it, lose their wires and get guides, every other net keeps its wire and gives up its guides, and the
# router routes the freed nets again.
set pass 1
while 1 {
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
    if {$attempt > 3 || $inst eq "NULL"} {
      error "ECO: the router stopped: $message"
    }
    set box [$inst getBBox]
    set freed [free_around [near_windows [list $inst] [expr {2 * $micron}]]]
    puts "ECO: the router stopped on $pin without an access point; $freed nets around it unrouted, route again"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  }

  set report_file [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set report [read $report_file]
  close $report_file
  set violations [regexp -all -line {^violation type} $report]
  puts "ECO: pass $pass: $violations router violations"
  if {$violations == 0} {
    break
  }
  if {$pass >= 3} {
    error "ECO: the incremental route left $violations violations after $pass passes"
  }
  incr pass

  set freed 0
  foreach {-> sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
    foreach source [split [string trim $sources] " "] {
      if {![string match net:* $source]} { continue }
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} { continue }
      free_net $net
      incr freed
    }
  }
  set markers {}
  foreach {-> x0 y0 x1 y1} [regexp -all -inline -line {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    lappend markers [lmap value [list $x0 $y0 $x1 $y1] offset [list -1 -1 1 1] {expr {round(($value + $offset) * $micron)}}]
  }
  incr freed [free_around $markers]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  puts "ECO: pass $pass: $freed nets around the markers unrouted"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
vse_v1_keepout_remove
foreach {net rule} $kept_ndr {
  $net setNonDefaultRule $rule
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set names [lsort [dict keys $rerouted]]
set rerouted_file [open $::env(RESULTS_DIR)/5_eco_rerouted.txt w]
puts $rerouted_file [join $names "\n"]
close $rerouted_file
puts "ECO: [llength $names] nets rerouted"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
