source $::env(ILEX_ROOT)/constraints/ilex_dir.func.sdc

# The flow leaves scan enable free, so that repair also sees the shift paths. Sign-off holds it by mode.
unset_case_analysis [get_ports scan_en]

# Scan enable settles for many core cycles before a capture, and it fans out to every flop of the slice, so
# the flow gives it ten cycles. The bound from the port overrides the one between the clocks.
set_max_delay 9520 -from [get_ports scan_en]

# Flat timing counts the CXL outputs' 340 ps from the slice's mean clock arrival, which the partitions'
# registers put about 35 ps ahead of the top's own. The repairs from the clock tree on give those outputs
# 40 ps more. Placement keeps the real budget, so that the margin does not pull the strip toward the CXL port.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_output_delay {*}$clk_arrival -max 380 $cxl_out
}
