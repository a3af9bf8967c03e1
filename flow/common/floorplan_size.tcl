# Sets DIE_AREA and CORE_AREA for a core of the given height whose cells, macros included and flops counted
# as the scan flops that replace them, fill the given share.
proc size_die {utilization core_height margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(.+)$} [$master getName] -> flavour]} {
      set master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # The width is kept to whole steps of 0.432 um, where the 0.054 um sites and the 0.048 um M5 tracks meet.
  set step 0.432
  set core_width [expr {ceil($area / $utilization / $core_height / $step) * $step}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
  set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  puts "Cell area [format %.1f $area] um2 at [expr {100 * $utilization}]%: die [format %.3f $die_width] x [format %.3f $die_height] um"
}
