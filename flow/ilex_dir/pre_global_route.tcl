# BEFORE GLOBAL ROUTING
# The repair at global routing adopts its host buffers into the host region before it legalizes them.
source $::env(ILEX_FLOW)/host_cells.tcl
wrap_repair_for_port_cells
