# ROUTED TIMING REPAIR AT THE TOP
# The banks' clock against the top's and the host port registers' clock first (flow/ilex_dir/host_clock.tcl), then
# the routed repair of every level, then the host port paths' hold padding trimmed back where flat setup needs it.
# The host clock step and the trim set the host ports' budgets against the slice's mean arrival.
source $::env(ILEX_FLOW)/host_clock.tcl
ilex_bank_clock_lead 8 2 {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
ilex_align_host_clock 0 2 10 27 30 2 4 BUFx2_ASAP7_75t_R 20
# The routed repair aims 20 ps under the cells' 320 ps slew limit. Its own extraction left several pins within 1 ps of
# the limit, and read one 222 um net 21 ps under sign-off's extraction, which put it 7 ps over (run
# bank_macro_window_3).
set_max_transition 300 [current_design]
source [file join [file dirname [info script]] route_repair.tcl]
ilex_trim_host_hold 2 5 6 600
