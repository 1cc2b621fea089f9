# V1 KEEPOUT AROUND OFF-GRID CUTS
# The technology LEF gives V1 one spacing of 18 nm, but the kit's deck wants 23 nm corner to corner
# between two cuts that have a 5 nm M2 end cap (V1.S.2). The router's vias stand on an 18 nm grid from
# the cells' origins, and so do most cuts inside the cells; a cut off that grid can meet a router via on
# the next M2 track a few nm away sideways, 18 nm apart and legal to the router. The release run had one
# such marker: a via on the CLK pin of an ICGx8DC clock gate, 18.4 nm from the pin's own cut at x 0.248
# (run record "ECO in the chain and the release run").
# Before each detailed route, every V1 cut of the listed cells whose left edge is off the grid gets an
# obstruction 5 nm wider on each side, so the router keeps its 18 nm from that, 23 nm from the cut.
# The obstructions are taken out again after the route, so that no stream or check reads them.
proc vse_v1_keepout_add {patterns} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer V1]
  set grid [expr {round(0.018 * $dbu)}]
  set halo [expr {round(0.005 * $dbu)}]
  # Off-grid cuts of each master, in the master's coordinates.
  set cuts {}
  set count 0
  set instances 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    if {![dict exists $cuts $name]} {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
      set list {}
      foreach box $boxes {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "V1"} continue
        if {[$box xMin] % $grid != 0} {
          lappend list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set cuts $name $list
    }
    set list [dict get $cuts $name]
    if {$list eq {}} continue
    incr instances
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    set orient [$inst getOrient]
    foreach cut $list {
      lassign $cut x1 y1 x2 y2
      switch $orient {
        R0 { }
        MX { lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2 }
        MY { lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2 }
        R180 {
          lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] \
            x1 y1 x2 y2
        }
        default { error "V1 KEEPOUT: [$inst getName] has orientation $orient" }
      }
      odb::dbObstruction_create $block $layer \
        [expr {[$origin xMin] + $x1 - $halo}] [expr {[$origin yMin] + $y1 - $halo}] \
        [expr {[$origin xMin] + $x2 + $halo}] [expr {[$origin yMin] + $y2 + $halo}]
      incr count
    }
  }
  puts "V1 KEEPOUT: $count obstructions around the off-grid V1 cuts of $instances cells ([join $patterns {, }])"
}

proc vse_v1_keepout_remove {} {
  set block [ord::get_db_block]
  set count 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  puts "V1 KEEPOUT: $count obstructions removed"
}
