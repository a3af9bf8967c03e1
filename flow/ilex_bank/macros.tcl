source [file dirname [file normalize [info script]]]/../common/macro_keepout.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# WAYS
# Two columns of four from the north edge, flush with the west and east core edges. Their pins sit on the
# master's left edge, so the west column is mirrored and both face the logic between them. The ways of a
# column stand two rows apart, and the south end stays free for the tracker and the queues.
set gap 0.54
set index 0
foreach way [macros_of fakeram_256x64] {
  set master [$way getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set row [expr {$index % 4}]
  set y [expr {$core_top - ($row + 1) * $height - $row * $gap}]
  if {$index < 4} {
    place_macro_at $way $core_left $y MY
    reserve_hold_band $way right
  } else {
    place_macro_at $way [expr {$core_right - $width}] $y R0
    reserve_hold_band $way left
  }
  incr index
}

# TRACKER PAYLOAD
# The register file stands in the middle, 20 rows (5.4 um) above the port edge, with the tracker around it. Its
# lowest pin (rdata_out[0]) lies in its corner, 0.024 um from its own VSS pin on M4. On the port edge, with the
# M4 wires of the output port cells beside it, the router left a short to VSS on that pin in three layouts.
set payload [lindex [macros_of fakeregfile_128x64] 0]
set width [expr {double([[$payload getMaster] getWidth]) / $dbu}]
place_macro_at $payload [expr {($core_left + $core_right - $width) / 2}] [expr {$core_bottom + 5.4}] R0
reserve_hold_band $payload left
