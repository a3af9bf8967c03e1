source [file dirname [file normalize [info script]]]/../common/floorplan_size.tcl

# OUTLINE
# 756 rows of 0.27 um give the 204.12 um core that the partitions of the row share. With 1.08 um of margin
# the outline is 206.28 um tall. At 63% the width stays 111.024 um, which the top's outline and the routed pin
# access of the register file rest on (at 62% the bank grew to 112.752 um and left 134 violations at its pins).
size_die 0.63 204.12 1.08
