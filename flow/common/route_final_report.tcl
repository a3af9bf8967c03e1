# FUNCTIONAL TIMING ON THE ROUTED LEVEL
# Sourced after the flow's final report, which has extracted 6_final.spef. The parasitics are read again for
# each corner, since one read serves only the first. Scan enable is held low by the functional SDC.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "ILEX functional timing on the routed layout"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  puts "$corner corner: hold by group, then setup by group"
  report_checks -path_delay min_max -scene $corner -format slack_only -digits 1
}
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew input_pins} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
