# PORT BUDGETS ON THE TREE
# The SDC is read again once the tree stands, so that port delays count from the mean arrival at the
# registers. The flow has unset SDC_FILE by this step.
set ::clock_tree_built 1
read_sdc $::env(ILEX_FLOW)/flow.sdc
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
