# EAST COLUMN BESIDE THE SNOOP ENGINE
# Only the snp_ wires cross this column, because their port flops sit inside the snoop engine. A soft blockage
# keeps the strip's logic out of it and still lets repair put buffers there.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ilex_snoop"} continue
  set box [$inst getBBox]
  set column [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$die xMax] [$die yMax]]
  $column setSoft
}

# CHANNELS BETWEEN PARTITIONS
# The channels hold buffers and wires only. The APB pins stand over the first one, and without rows there the
# first buffer of each APB input sat 208 um down at the strip, beyond what the pin's driver can carry.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]
foreach left [lrange $partition_boxes 0 end-1] right [lrange $partition_boxes 1 end] {
  set channel [odb::dbBlockage_create $block [lindex $left 2] [lindex $left 1] [lindex $right 0] [$die yMax]]
  $channel setSoft
}

# HOST PORT REGISTERS AT THE EAST END OF THE STRIP
# The hreq_ registers and the window check are kept within 45 um of the east edge, below the row. Left free,
# the placer drew the request port flops 270 um west toward the banks, and the 620 ps budgets then went on
# buffers. The hrsp_ port registers stay free: kept in the region as well, they stood 200 um from the DRS FIFO
# that feeds them through its read multiplexer in one cycle, and the routed top missed setup by 124.3 ps on
# those paths; free, the placer sets them between the FIFO and the pins, and the top met setup (+3.9 ps).
set dbu [$block getDbUnitsPerMicron]
set row_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set host_region [odb::dbRegion_create $block host_port_registers]
odb::dbBox_create $host_region [expr {[$die xMax] - round(45.0 * $dbu)}] [$die yMin] [$die xMax] \
  [expr {$row_bottom - round(1.08 * $dbu)}]
set host_group [odb::dbGroup_create $host_region host_port_registers]
set host_registers 0
set queue_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_host_port.u_port.*} $name] || [string match {u_host_port.check_*} $name]} {
    $host_group addInst $inst
    incr host_registers
  } elseif {[string match {u_host_port.g_bank*.u_queue.*} $name]} {
    lappend queue_cells $name
  }
}
puts "Host port registers kept at the east end: $host_registers"

# CXL.MEM PORT REGISTERS AT THE WEST END OF THE STRIP
# Left free, the placer drew the port registers 210 to 250 um east of their pins, toward the RwD halfway
# stage and the banks, and the CXL outputs then spent their budget on the wire to the pins. They are kept
# within 45 um of the west edge, as the host port's are at the east end.
set cxl_region [odb::dbRegion_create $block cxl_port_registers]
odb::dbBox_create $cxl_region [$die xMin] [$die yMin] [expr {[$die xMin] + round(45.0 * $dbu)}] \
  [expr {$row_bottom - round(1.08 * $dbu)}]
set cxl_group [odb::dbGroup_create $cxl_region cxl_port_registers]
set cxl_registers 0
foreach inst [$block getInsts] {
  if {[regexp {^u_cxl_port\.u_(req|rwd|birsp|bisnp)_port\.} [$inst getName]]} {
    $cxl_group addInst $inst
    incr cxl_registers
  }
}
puts "CXL.mem port registers kept at the west end: $cxl_registers"

source $::env(ILEX_FLOW)/host_cells.tcl
adopt_port_cells

# The per-bank read queues hang between the port registers and the strip, and pulled against the region's
# west side they stood in a wall at full density, where the detailed router left 1,227 violations. Padding
# spreads them out. Widening the region to take them in put it under the snoop engine's pins and overflowed
# global routing.
set_placement_padding -instances [get_cells $queue_cells] -left 6 -right 6
puts "Per-bank queue cells padded: [llength $queue_cells]"
