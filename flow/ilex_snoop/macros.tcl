source [file dirname [file normalize [info script]]]/../common/macro_keepout.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# DIRTY LINE BUFFER
# The two halves stand one above the other in the north-west corner, mirrored so that their pins face the
# logic to the east. The logic between them and the east edge holds the snoop port flops, and the south end
# holds the writeback path to the strip.
set gap 0.54
set index 0
foreach half [macros_of fakeram7_64x256] {
  set height [expr {double([[$half getMaster] getHeight]) / $dbu}]
  set y [expr {$core_top - ($index + 1) * $height - $index * $gap}]
  place_macro_at $half $core_left $y MY
  reserve_hold_band $half right
  incr index
}
