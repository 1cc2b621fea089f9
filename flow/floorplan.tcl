# ORFS sources this file inside a procedure, so what the procedures below share is global.
global block dbu die_width site_width row_height core_left core_bottom
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Round down onto the placement grid, which starts at the core corner.
proc grid_x {x} {
  return [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
}
proc grid_y {y} {
  return [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
}

# Distance of a coordinate past the last track of a layer, in database units.
proc off_track {layer_name coordinate axis} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr {($coordinate - $origin) % $step}]
}

# Macros of one master, ordered by the index that the pattern takes from the instance name, if any.
proc macros_by_index {master pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> index]} {
      error "FLOORPLAN: [$inst getName] is a $master with an unexpected name"
    }
    lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
  }
  if {[llength $found] != $count} {
    error "FLOORPLAN: expected $count $master, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# The fakeram pins are three M4 tracks apart. A macro is moved by whole rows to the nearest place
# inside the core where its pins land on M4 tracks, which eight rows always reach. A macro with another
# above or below it moves only away from that one.
set ::steps_down {0 -1 -2 -3 -4 -5 -6 -7 -8}
set ::steps_up {0 1 2 3 4 5 6 7 8}
proc place {inst x y orientation steps} {
  $inst setOrient $orientation
  set core [$::block getCoreArea]
  foreach step $steps {
    set trial_y [expr {$y + $step * $::row_height}]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($trial_y * $::dbu)}]
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} continue
    set pin [[$inst findITerm "rd_out\[0\]"] getBBox]
    if {[off_track M4 [expr {([$pin yMin] + [$pin yMax]) / 2}] y] == 0} break
  }
  if {abs($step) == 8} {
    error "FLOORPLAN: no on-track place for [$inst getName]"
  }
  $inst setPlacementStatus FIRM
  puts [format "FLOORPLAN: %-40s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $trial_y $orientation]
}

# MACROS BY QUERY
set line_buffers [macros_by_index fakeram7_2048x39 {u_half(\d+)[./]u_macro$} 2]
set line_memories [macros_by_index fakeram7_256x256 {g_line_mem\\?\[(\d+)\\?\][./]u_ram[./]u_macro$} 6]
set matrix_memory [lindex [macros_by_index fakeram7_64x256 {u_matrix_ram[./]u_macro$} 1] 0]

# The fakeram pins all sit on the left edge (x = 0) of the LEF, so R0 faces them west and MY east. A
# turned macro would face them up or down, but its M4 pins then have no router access.
lassign [master_size [lindex $line_buffers 0]] buffer_width buffer_height
lassign [master_size [lindex $line_memories 0]] memory_width memory_height
lassign [master_size $matrix_memory] matrix_width matrix_height

# WEST BAND
# Line buffer half 0 is flush with the west edge and mirrored so that its pins face the channel.
# Half 1 faces the same channel from the east. Both reach the top edge.
set buffer_channel 17.0
set buffer_y [grid_y [expr {$core_top - $buffer_height}]]
set buffer1_x [grid_x [expr {$core_left + $buffer_width + $buffer_channel + $site_width - 1e-6}]]
place [lindex $line_buffers 0] $core_left $buffer_y MY $::steps_down
place [lindex $line_buffers 1] $buffer1_x $buffer_y R0 $::steps_down
set west_band_end [expr {$buffer1_x + $buffer_width + $halo_x}]

# EAST BAND
# Line memories 3 to 5 are flush with the east edge and face west; 0 to 2 face them across the
# vertical-filter channel. Both columns leave one gap at the same height, for the m_axis_ pins and
# for wires from the middle band to the channel.
set memory_channel 30.0
set outer_x [grid_x [expr {$core_right - $memory_width}]]
set inner_x [grid_x [expr {$outer_x - $memory_channel - $memory_width}]]
set y [grid_y [expr {$core_top - $memory_height}]]
foreach index {0 1} {
  place [lindex $line_memories $index] $inner_x $y MY $::steps_down
  place [lindex $line_memories [expr {$index + 3}]] $outer_x $y R0 $::steps_down
  set below [microns [[[lindex $line_memories $index] getBBox] yMin]]
  set y [grid_y [expr {$below - $memory_height}]]
}
place [lindex $line_memories 2] $inner_x $core_bottom MY $::steps_up
place [lindex $line_memories 5] $outer_x $core_bottom R0 $::steps_up
set gap_bottom [microns [[[lindex $line_memories 2] getBBox] yMax]]
set gap_top [microns [[[lindex $line_memories 1] getBBox] yMin]]
set east_band_start [expr {$inner_x - $halo_x}]

# MIDDLE BAND
# The matrix memory reaches the top edge at the west side of the band, with its pins facing east into
# the band, where the warp takes its words.
set matrix_x [grid_x [expr {$west_band_end + $halo_x + $site_width - 1e-6}]]
set matrix_y [grid_y [expr {$core_top - $matrix_height}]]
place $matrix_memory $matrix_x $matrix_y MY $::steps_down

puts [format "FLOORPLAN: bands west %.2f to %.2f, middle %.2f to %.2f, east %.2f to %.2f um" \
  $core_left $west_band_end $west_band_end $east_band_start $east_band_start $core_right]
puts [format "FLOORPLAN: channels %.2f um between the line buffers, %.2f um between the line-memory columns" \
  [expr {$buffer1_x - $core_left - $buffer_width}] [expr {$outer_x - $inner_x - $memory_width}]]
puts [format "FLOORPLAN: line-memory gap %.2f to %.2f um" $gap_bottom $gap_top]

# REGISTER FILE REGION
# The entries and the four lanes share one region at mid-height, sized for a low density. Its flops
# are counted at the size of their scan twins, which replace them after the floorplan.
set register_cells {}
set register_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_accum_rf[./]} [$inst getName]]} {
    lappend register_cells $inst
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
      set master [[ord::get_db] findMaster "SDFH${drive}_ASAP7_75t_${flavour}"]
    }
    set register_area [expr {$register_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {![llength $register_cells]} {
  error "FLOORPLAN: no cells of u_accum_rf found"
}
set region_left [grid_x [expr {$west_band_end + 4.0}]]
set region_right [grid_x [expr {$east_band_start - 4.0}]]
set region_height [expr {$register_area / $::env(VSE_REGISTER_FILE_DENSITY) / ($region_right - $region_left)}]
set middle_height [expr {($core_bottom + $core_top) / 2.0}]
set region_bottom [grid_y [expr {$middle_height - $region_height / 2.0}]]
set region_top [expr {[grid_y [expr {$middle_height + $region_height / 2.0}]] + $row_height}]
set region [odb::dbRegion_create $block vse_accum_rf]
odb::dbBox_create $region [expr {round($region_left * $dbu)}] [expr {round($region_bottom * $dbu)}] \
  [expr {round($region_right * $dbu)}] [expr {round($region_top * $dbu)}]
set group [odb::dbGroup_create $region vse_accum_rf]
foreach inst $register_cells {
  $group addInst $inst
}
puts [format "FLOORPLAN: register file %d cells, %.1f um2, region %.2f %.2f %.2f %.2f at density %.2f" \
  [llength $register_cells] $register_area $region_left $region_bottom $region_right $region_top \
  $::env(VSE_REGISTER_FILE_DENSITY)]

# PINS
# Pins on the west and east edges use M4, those on the south edge M5.
proc place_pins_along {names layer edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
    }
    set size [expr {$edge eq "south" ? [list 0.024 0.192] : [list 0.192 0.024]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  if {![llength $names]} {
    error "FLOORPLAN: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# The source stream enters below the line buffers, where the input logic sits.
set source_pins [concat [port_names s_axis_tvalid] [port_names s_axis_tready] [port_names s_axis_tlast] \
  [port_names s_axis_tuser*] [port_names s_axis_tdata*]]
place_pins_along $source_pins M4 west [expr {$buffer_y * 0.25}] [expr {$buffer_y - $halo_y - 4.0}]

# The subpixel stream leaves through the gap in the east line-memory column.
set subpixel_pins [concat [port_names m_axis_tvalid] [port_names m_axis_tready] [port_names m_axis_tlast] \
  [port_names m_axis_tuser*] [port_names m_axis_tdata*]]
place_pins_along $subpixel_pins M4 east [expr {$gap_bottom + $halo_y}] [expr {$gap_top - $halo_y}]

# The clock and reset come in at the south-west corner, where the clock spine of the processor ends.
place_pins_along {clk_core rst_core_n} M5 south 0.5 2.5

# Each chain has its input and output beside the eighth of the width that it covers.
set stripe [expr {$die_width / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set center [expr {($chain + 0.5) * $stripe}]
  place_pins_along [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 south [expr {$center - 1.0}] [expr {$center + 1.0}]
}
place_pins_along {scan_en scan_mode} M5 south [expr {4 * $stripe - 2.0}] [expr {4 * $stripe + 2.0}]
place_pins_along [port_names status_*] M5 south [expr {2.5 * $stripe + 4.0}] [expr {3.5 * $stripe - 4.0}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "FLOORPLAN: port [$bterm getName] is not placed"
  }
}
