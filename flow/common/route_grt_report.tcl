# FUNCTIONAL TIMING AT GLOBAL ROUTE
# Sourced at the end of the global-route step, with the routes in memory. The level's functional SDC holds
# scan enable low, as the sign-off modes do. Scan enable is freed again afterwards, so that the SDC that the
# step writes is the layout one.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "ILEX functional timing at global route"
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
if {![catch {get_ports scan_en}]} {
  unset_case_analysis [get_ports scan_en]
}
