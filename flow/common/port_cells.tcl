# PORT CELLS
# Global placement leaves a port's buffer beside the logic, up to 180 um from its pin, and the level's timing
# views then give the pin that wire's load and slew. Each cell that a port net reaches alone (the port buffer,
# or the inverter that replaced it) moves onto the row next to its pin before the repair, which then buffers
# the long net behind it inside the level.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [expr {round(15.0 * [$block getDbUnitsPerMicron])}]

# The payload register file stands 5.4 um above the bank's bottom row. With the cells of the pins in front of
# it set beside it, the router left spacing faults and a short at its lowest pins. A bottom pin within 15 um of a
# macro sends its cell 15 um above the macro instead, and its wire crosses the macro above the layers that
# it blocks. Other pins near a macro keep their cells where global placement put them.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

set moved 0
set kept 0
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

  set clear 1
  foreach macro $macros {
    lassign $macro x_min y_min x_max y_max
    if {$x + $width > $x_min && $x < $x_max && $y + $height > $y_min && $y < $y_max} {
      set clear 0
      set top $y_max
    }
  }
  if {!$clear} {
    if {[$pin yMax] > [$core yMin]} {
      incr kept
      continue
    }
    set y $top
  }

  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}

puts "port cells placed at their pins: $moved; left in front of a macro: $kept"
