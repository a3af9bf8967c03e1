# CLOCK GATES AT THE PARTITION PINS
# A clock gate whose enable comes from a partition pin keeps its place under that pin. The clock tree step
# drew bank 0's snoop-job gate 420 um east toward its registers, and its enable then missed setup by 18.9 ps.
source $::env(ILEX_FLOW)/edge_registers.tcl
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[fed_by_partition $inst ENA]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "Clock gates held under partition pins: $held"
