# AFTER GLOBAL ROUTING
# Leaf buffers for the clock pins whose slew global routing has pushed over the bar, then the level's report
# of functional timing at global route.
source $::env(ILEX_FLOW)/clock_slew.tcl
ilex_clock_slew_repair 62 BUFx8_ASAP7_75t_L 12 2
source $::env(ILEX_ROOT)/flow/common/route_grt_report.tcl
