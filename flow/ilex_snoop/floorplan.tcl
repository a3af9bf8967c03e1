source [file dirname [file normalize [info script]]]/../common/floorplan_size.tcl

# OUTLINE
# 756 rows of 0.27 um give the 204.12 um core that the partitions of the row share. With 1.08 um of margin
# the outline is 206.28 um tall.
size_die 0.64 204.12 1.08
