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

# PARTITION CENTRES
# The IR analysis draws each partition's current from its M6 supply pins at the partition's centre column.
# With the nearest M7 strap of a rail up to 5.4 um away, that much M6 (0.288 um wide) carried the current of a
# whole stripe, some 10 mV at a bank. Each rail gets one more M7 strap over each centre, unless one of its own
# already stands within 1.1 um, placed clear of the other rail's straps.
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / 1000.0}]
set centres [lsort -real [lmap inst [find_macros] {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2000.0}
}]]
set straps [dict create VSS {} VDD {}]
for {set x 2.0} {$x < $die_width} {set x [expr {$x + 10.8}]} {
  dict lappend straps VSS $x
  dict lappend straps VDD [expr {$x + 5.4}]
}
foreach centre $centres {
  foreach {rail other} {VSS VDD VDD VSS} {
    set near 0
    foreach x [dict get $straps $rail] { if {abs($x - $centre) < 1.1} { set near 1 } }
    if {$near} continue

    for {set step 0} {$step < 40} {incr step} {
      set x [expr {$centre + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 0.1}]
      set clear 1
      foreach y [dict get $straps $other] { if {abs($y - $x) < 1.0} { set clear 0 } }
      foreach y [dict get $straps $rail] { if {abs($y - $x) < 1.1} { set clear 0 } }
      if {$clear} break
    }

    dict lappend straps $rail $x
    add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $die_width -offset $x -nets $rail
  }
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
