# OUTLINE
# The die is a 4:5 rectangle, taller than wide. Before the netlist is frozen its width is set by
# VSE_OUTLINE_WIDTH; afterwards VSE_UTILIZATION (in percent of the core) and the netlist area,
# macros included, set it.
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

# With a core area A, the die width W solves (W - 2m) (5W/4 - 2m) = A.
if {$::env(VSE_UTILIZATION) ne ""} {
  set core_area [expr {$netlist_area / ($::env(VSE_UTILIZATION) / 100.0)}]
  set b [expr {-4.5 * $margin}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set width [expr {(-$b + sqrt($b * $b - 5.0 * $c)) / 2.5}]
  set source "$::env(VSE_UTILIZATION)% utilization of the core"
} else {
  set width $::env(VSE_OUTLINE_WIDTH)
  set source "a width of $width um"
}
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {round($width * 5.0 / 4.0 / $row_height) * $row_height}]
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set utilization [expr {100.0 * $netlist_area / ($core_width * $core_height)}]

puts "OUTLINE: $cell_count cells of [format %.1f $cell_area] um2 and $macro_count macros of [format %.1f $macro_area] um2"
puts "OUTLINE: from $source, die [format %.3f $width] x [format %.3f $height] um,\
  core [format %.3f $core_width] x [format %.3f $core_height] um inside a [format %.2f $margin] um margin"
puts "OUTLINE: utilization of the synthesised netlist [format %.1f $utilization]% of the core"

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
