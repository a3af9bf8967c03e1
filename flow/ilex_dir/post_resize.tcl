# AFTER THE FIRST REPAIR
# Repair buffers on the host wires join the host region before legalization.
source $::env(ILEX_FLOW)/host_cells.tcl
adopt_port_cells
