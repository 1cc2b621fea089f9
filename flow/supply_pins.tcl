# The grid reaches the die edge on every layer, and pdngen makes a pin shape of each strap end there.
# Only the M9 straps are meant as block pins, so each supply pin is rebuilt from its M9 shapes.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set kept {}
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus $status
  }
  puts "SUPPLY: [$bterm getName] pins on M9 only"
}
