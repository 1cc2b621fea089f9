# Run by ORFS on the final database (VSE_POWER_DB). Writes the [power] sources of signoff/vse.toml to
# VSE_POWER_SOURCES: the points on each supply net's M9 straps under the bumps that would feed it.
read_db $::env(VSE_POWER_DB)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# BUMPS
# Each supply has its bumps on a square grid of this pitch, VSS shifted by half a pitch in both
# directions from VDD. A bump sits on the nearest strap of its net, and the strap is fed at points this
# far apart over the height of the bump's pad.
set pitch 50.0
set pad 16.0
set point_step 4.0

proc straps {net_name} {
  set found {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend found [list [expr {double([$wire xMin]) / $::dbu}] [expr {double([$wire yMin]) / $::dbu}] \
        [expr {double([$wire xMax]) / $::dbu}] [expr {double([$wire yMax]) / $::dbu}]]
    }
  }
  if {![llength $found]} {
    error "POWER: $net_name has no M9 straps"
  }
  return $found
}

proc bump_points {net_name offset} {
  set points {}
  set straps [straps $net_name]
  for {set bump_y [expr {$offset + $::pitch / 2.0}]} {$bump_y < $::die_height} {set bump_y [expr {$bump_y + $::pitch}]} {
    for {set bump_x [expr {$offset + $::pitch / 2.0}]} {$bump_x < $::die_width} {set bump_x [expr {$bump_x + $::pitch}]} {
      set nearest ""
      foreach strap $straps {
        lassign $strap x_min y_min x_max y_max
        if {$bump_y < $y_min || $bump_y > $y_max} continue
        set distance [expr {abs(($x_min + $x_max) / 2.0 - $bump_x)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $strap
          set nearest_distance $distance
        }
      }
      if {$nearest eq ""} {
        error "POWER: no $net_name strap under the bump at ($bump_x, $bump_y)"
      }
      lassign $nearest x_min y_min x_max y_max
      set x [expr {($x_min + $x_max) / 2.0}]
      for {set y [expr {$bump_y - $::pad / 2.0}]} {$y <= $bump_y + $::pad / 2.0 + 1e-6} {set y [expr {$y + $::point_step}]} {
        if {$y >= $y_min && $y <= $y_max} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  return $points
}

set output [open $::env(VSE_POWER_SOURCES) w]
puts $output "# Written by scripts/power_sources.tcl from the final database."
puts $output "\[power\]"
foreach {net_name offset} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
  set points [bump_points $net_name $offset]
  puts $output "sources.$net_name = \["
  foreach point $points {
    puts $output "  $point,"
  }
  puts $output "\]"
  puts "POWER: $net_name fed at [llength $points] points"
}
close $output
