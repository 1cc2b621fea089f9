source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VSE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# Each session runs the parts that its variables name: VSE_CHECK_SDC the constraints and endpoints,
# VSE_CHECK_LAYOUT the macros, supply pins and the legalised copy, VSE_CHECK_GRID the supply nets to check.
set checked {}
if {[info exists ::env(VSE_CHECK_SDC)] && $::env(VSE_CHECK_SDC) ne ""} {
  # CONSTRAINTS
  # Object queries are wrapped while the SDC is read, so that a name which matches nothing is caught.
  set unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::vse_original_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::vse_original_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }]
  }
  read_sdc $::env(VSE_CHECK_SDC)
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ""
    rename ::vse_original_$command $command
  }
  foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
  }

  # OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode
  # the gated registers look unclocked. VSE_CHECK_ENDPOINTS is left empty for that mode.
  estimate_parasitics -placement
  set endpoint_checks {-loops}
  if {[info exists ::env(VSE_CHECK_ENDPOINTS)] && $::env(VSE_CHECK_ENDPOINTS) ne ""} {
    lappend endpoint_checks -unconstrained_endpoints -no_clock
  }
  sta::redirect_string_begin
  check_setup -verbose {*}$endpoint_checks
  set setup_report [sta::redirect_string_end]

  # check_setup also lists endpoints that only an asynchronous input reaches. Those are bounded by
  # set_max_delay, so an endpoint counts as constrained when a timed path ends there.
  set section ""
  foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb section]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[string match "unconstrained endpoint*" $section]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} {
        puts "CHECK: $name is bounded by a path delay"
        continue
      }
    }
    lappend failures "$section: $name"
  }
  lappend checked [file tail $::env(VSE_CHECK_SDC)]
}

# The layout checks run when VSE_CHECK_LAYOUT names the place for the legalised copy.
if {[info exists ::env(VSE_CHECK_LAYOUT)] && $::env(VSE_CHECK_LAYOUT) ne ""} {
  # MACROS
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend failures "macro $name is off the placement grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [$first getName] and [$second getName] overlap"
      }
    }
  }

  # SUPPLIES
  # Global placement leaves cells off the rows, so they are legalised in this session only.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  source [file join $::env(VSE_FLOW) region_members.tcl]
  detailed_placement
  write_db $::env(VSE_CHECK_LAYOUT)
  lappend checked "macros and supply pins"
}

# SUPPLY GRID
# Read on the legalised copy, where every cell stands on a row, for the nets that VSE_CHECK_GRID names.
if {[info exists ::env(VSE_CHECK_GRID)] && $::env(VSE_CHECK_GRID) ne ""} {
  foreach net $::env(VSE_CHECK_GRID) {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "supply $net: $message"
    }
    lappend checked "supply grid $net"
  }
}

foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
if {![llength $checked]} {
  puts "CHECK FAIL: no check was named"
  exit 1
}
puts "CHECK PASS: [join $checked {, }] on [file tail $::env(VSE_DB)]"
