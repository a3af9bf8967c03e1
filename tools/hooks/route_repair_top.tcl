# ROUTED TIMING REPAIR AT THE TOP
# The host port registers' clock first (flow/ilex_dir/host_clock.tcl), then the routed repair of every level, then
# the host port paths' hold padding trimmed back where flat setup needs it.
source $::env(ILEX_FLOW)/host_clock.tcl
ilex_align_host_clock 12 30 2 4 BUFx2_ASAP7_75t_R 20
source [file join [file dirname [info script]] route_repair.tcl]
ilex_trim_host_hold 17 5 6 600
