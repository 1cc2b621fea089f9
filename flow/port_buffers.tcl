# PORT BUFFERS AT THEIR PINS
# A port's buffer, the one cell on the port's net, is moved beside its pin when global placement left it
# farther away, so that the wire between pin and buffer stays short and the register-to-buffer wire,
# which the block's timing model carries inside its arcs, takes the distance instead. The status
# registers' output buffers were 56 um from their pins in the release run, and their late arrival in
# the timing model then differed by up to 7 ps from the block's own (run record "ECO in the chain and
# the release run"). Detailed placement legalises the moved buffers next.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
# Buffers within this many um of their pins stay where they are.
set limit [expr {round(5.0 * $dbu)}]
set moved 0
set farthest 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst isFixed]} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  if {$distance <= $limit} continue
  # The nearest place inside the core, the cell's centre on the pin's line.
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
  set farthest [expr {max($farthest, $distance)}]
  puts [format "PORT BUFFER: %s of %s moved %.1f um to its pin" [$inst getName] [$bterm getName] \
    [expr {double($distance) / $dbu}]]
}
puts [format "PORT BUFFER: %d buffers moved to their pins, the farthest from %.1f um" $moved \
  [expr {double($farthest) / $dbu}]]
