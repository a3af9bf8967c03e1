source [file dirname [file normalize [info script]]]/../common/floorplan_size.tcl

# OUTLINE
# 756 rows of 0.27 um give the 204.12 um core that the partitions of the row share. With 1.08 um of margin
# the outline is 206.28 um tall. At 63% the width stays 111.024 um, which the top's outline rests on; at the 62%
# of the requirements the repaired bank grows to 112.752 um and the top's outline by 6.9 um. The miss is
# listed as utilization_ilex_bank in signoff/pending.
size_die 0.63 204.12 1.08
