# ROUTED TIMING REPAIR
# Runs after detailed routing, before the fillers. Setup and hold are repaired on extracted parasitics, and
# the router mends its own wires round by round. The layout SDC leaves scan enable free, so shift paths keep
# their hold repair.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 5 -hold_margin 10 -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
