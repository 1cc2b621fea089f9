# OUTLINE
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

set site ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $::env(PLACE_SITE)} { set site $candidate }
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core sits a margin inside the die, so that the rails of the outer rows have room for their vias
# to the grid. The margin is a whole number of rows and of sites.
set margin [expr {4 * $row_height}]

set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set netlist_area [expr {$cell_area + $macro_area}]

# The outline was frozen with the RTL: 52% utilization of the frozen netlist at 4:5 gave a die of
# 230.364 x 287.820 um. It stays fixed, so that a later netlist change cannot move it.
set width $::env(VSE_DIE_WIDTH)
set height $::env(VSE_DIE_HEIGHT)
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set utilization [expr {100.0 * $netlist_area / ($core_width * $core_height)}]

puts "OUTLINE: $cell_count cells of [format %.1f $cell_area] um2 and $macro_count macros of [format %.1f $macro_area] um2"
puts "OUTLINE: frozen die [format %.3f $width] x [format %.3f $height] um,\
  core [format %.3f $core_width] x [format %.3f $core_height] um inside a [format %.2f $margin] um margin"
puts "OUTLINE: utilization of the synthesised netlist [format %.1f $utilization]% of the core"

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
