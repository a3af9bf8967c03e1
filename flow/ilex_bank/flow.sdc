source [file dirname [file normalize [info script]]]/../../constraints/ilex_bank.func.sdc

# Scan enable stays free in layout, so that the chains get hold repair. The sign-off modes hold it.
unset_case_analysis [get_ports scan_en]

# CHANNELS ACROSS THE STRIP
# Snoop jobs, M2S requests and immediate BIRsps cross the top's strip from the bank's edge to registers up to
# 450 um away, and the top needs them to leave the bank early. Held to the specification's 20%, the layout left
# their registers up to 170 um from the pins behind an INVx1 and a BUFx2 port cell, and these outputs left up to
# 290 ps later than outputs whose registers stand beside their pins. Layout asks 60% of the cycle on them;
# sign-off holds the bank to the specification's 20%.
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports -filter "direction == output" {sj_* mr_* br_*}]
