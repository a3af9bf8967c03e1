# AFTER GLOBAL PLACEMENT
# Repeater flops under their partition pins, then scan chains by location, then the host port cells that the
# flow added after strip.tcl into their region.
source $::env(ILEX_FLOW)/edge_registers.tcl
place_edge_registers
source $::env(ILEX_FLOW)/scan_stitch.tcl
source $::env(ILEX_FLOW)/host_cells.tcl
adopt_port_cells
