# OUTLINE
# The row of partitions sits on the strip, and the outline is then widened or raised to exactly 2:1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_um 0.27
set column_min_um 15.0
set channel_um $::env(ILEX_CHANNEL_UM)
set strip_um $::env(ILEX_STRIP_UM)

proc partitions_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set banks [partitions_of $block ilex_bank]
set snoop [partitions_of $block ilex_snoop]
set row [concat $banks $snoop]
if {[llength $banks] != 4 || [llength $snoop] != 1} {
  error "expected four ilex_bank and one ilex_snoop instances, found [llength $banks] and [llength $snoop]"
}

set row_width_um [expr {([llength $row] - 1) * $channel_um}]
set row_height_um 0.0
foreach inst $row {
  set master [$inst getMaster]
  set row_width_um [expr {$row_width_um + double([$master getWidth]) / $dbu}]
  set row_height_um [expr {max($row_height_um, double([$master getHeight]) / $dbu)}]
}

set height_um [expr {max($strip_um + $row_height_um, ($row_width_um + 2 * $column_min_um) / 2.0)}]
set height_um [expr {ceil($height_um / $row_um - 1e-6) * $row_um}]
set width_um [expr {2 * $height_um}]
set strip_um [expr {$height_um - $row_height_um}]
puts "Outline [format %.3f $width_um] x [format %.3f $height_um] um, row [format %.3f $row_width_um] x [format %.3f $row_height_um] um, strip [format %.3f $strip_um] um"

initialize_floorplan -die_area [list 0 0 $width_um $height_um] -core_area [list 0 0 $width_um $height_um] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# PARTITION ROW
# Origins fall on a 0.432 um grid in x, common to the sites and the M4 and M5 tracks, so block pins stay on track.
set pitch_x_um 0.432
set pitch_y_um 2.16
set x_um [expr {($width_um - $row_width_um) / 2.0}]
set x_um [expr {floor($x_um / $pitch_x_um) * $pitch_x_um}]
set y_um [expr {floor($strip_um / $pitch_y_um) * $pitch_y_um}]
foreach inst $row {
  place_macro -macro_name [$inst getName] -location [list $x_um $y_um] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x_um [expr {$x_um + double([[$inst getMaster] getWidth]) / $dbu + $channel_um}]
  set x_um [expr {ceil($x_um / $pitch_x_um - 1e-6) * $pitch_x_um}]
}

source $::env(ILEX_FLOW)/pins.tcl
