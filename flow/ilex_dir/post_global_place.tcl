# AFTER GLOBAL PLACEMENT
# Scan chains by location, then the host port cells that the flow added after strip.tcl into their region.
source $::env(ILEX_FLOW)/scan_stitch.tcl
source $::env(ILEX_FLOW)/host_cells.tcl
adopt_host_cells
