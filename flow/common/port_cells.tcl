# PORT CELLS
# Global placement leaves a port's buffer beside the logic, up to 180 um from its pin, and the level's timing
# views then give the pin that wire's load and slew. Each cell that a port net reaches alone (the port buffer,
# or the inverter that replaced it) moves onto the row next to its pin before the repair, which then buffers
# the long net behind it inside the level.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0

foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue

  set pin [$port getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}

puts "port cells placed at their pins: $moved"
