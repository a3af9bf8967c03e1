source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# FUNCTIONAL TIMING
# The layout SDC leaves scan enable free. The functional one holds it low, as sign-off does.
read_sdc $::env(LEVEL_FUNC_SDC)
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1

# LAYOUT
write_def $::env(LEVEL_PLACED_DEF)
