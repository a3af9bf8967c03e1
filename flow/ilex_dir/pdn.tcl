# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP AND PORT COLUMNS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# TOP STRAPS
# M7 crosses the partitions and picks up their M6 supply pins. M9 lies under the bump columns, VDD at
# 39.2 um plus multiples of 40 um and VSS halfway between, three straps of a rail under each column (its
# centre and 6 um to either side), so that each 16 um pad stands on three straps of its rail. M9 is thin and
# its widest legal strap is 2 um; with one 1.6 um strap a column the top dropped 3.10% on VDD and 3.86% on VSS.
# M8 carries a pair every 10 um, twice the first grid's.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 4.0
foreach shift {-6.0 0.0 6.0} {
  add_pdn_stripe -grid top -layer M9 -width 1.9 -pitch 40.0 -offset [expr {39.2 + $shift}] -nets {VDD}
  add_pdn_stripe -grid top -layer M9 -width 1.9 -pitch 40.0 -offset [expr {19.2 + $shift}] -nets {VSS}
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
set partition_masters [lsort -unique [lmap inst [find_macros] {[$inst getMaster] getName}]]
define_pdn_grid -macro -cells $partition_masters -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE -name partitions
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
