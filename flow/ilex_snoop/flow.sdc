source [file dirname [file normalize [info script]]]/../../constraints/ilex_snoop.func.sdc

# Scan enable stays free in layout, so that the chains get hold repair. The sign-off modes hold it.
unset_case_analysis [get_ports scan_en]
