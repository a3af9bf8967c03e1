source $::env(ILEX_ROOT)/constraints/ilex_dir.func.sdc

# The flow leaves scan enable free, so that repair also sees the shift paths. Sign-off holds it by mode.
unset_case_analysis [get_ports scan_en]

# Scan enable settles for many core cycles before a capture, and it fans out to every flop of the slice, so
# the flow gives it ten cycles. The bound from the port overrides the one between the clocks.
set_max_delay 9520 -from [get_ports scan_en]
