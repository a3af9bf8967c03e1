# SCAN CHAINS IN LEAF ORDER
source $::env(ILEX_FLOW)/scan_order.tcl

source $::env(ILEX_FLOW)/bank_clocks.tcl

# PORT BUDGETS ON THE TREE
# The SDC is read again once the tree stands, so that port delays count from the mean arrival at the
# registers. The flow has unset SDC_FILE by this step.
set ::clock_tree_built 1
read_sdc $::env(ILEX_FLOW)/flow.sdc
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper -setup

# Setup repair leaves some long nets over the slew limits (the partitions' inputs among them).
repair_design_helper
repair_timing_helper -setup

# The HB delay cells pad hold with fewer cells than BUFx2. They are freed for the hold repair alone.
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67*]
source $::env(ILEX_FLOW)/host_cells.tcl
adopt_host_cells
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
