# Buffers that the repairs add beside the register file belong to no group, so detailed placement
# would have to push them out of its region. Every free cell that lies inside the region joins it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set boxes [$region getBoundaries]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "REGION: $joined cells joined [$region getName]"
}
