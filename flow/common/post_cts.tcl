source [file dirname [file normalize [info script]]]/macro_clock_attach.tcl

# PORT BUDGETS ON THE TREE
# The level's SDC is read again now that the tree stands, so that port delays count from the mean arrival
# at the registers. The flow has unset SDC_FILE by this step, so the path comes as LEVEL_SDC.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(ILEX_MACRO_CLOCKS)] && $::env(ILEX_MACRO_CLOCKS) eq "skew_window"} {
  balance_macro_clocks_window 60 3 22 8
} else {
  balance_macro_clocks 25 3
}

# TIMING REPAIR
repair_timing_helper -setup

# The HB delay cells, which the platform bars with its other narrow cells, pad hold with fewer cells than
# BUFx2. They are freed for the hold repair alone, since setup repair would also resize port buffers and
# rebuffers into them.
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67*]
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
