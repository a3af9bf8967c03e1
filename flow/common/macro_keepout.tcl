# Reserves a band in front of a macro's pin edge for the hold buffers that its inputs will need. The fakeram
# inputs need about 50 ps of hold at every corner, some five hold buffers each, and the band is sized so that
# those buffers fill half of it. The band is a soft blockage: global placement keeps it clear and the hold
# buffers are legalized into it later. Inputs tied to a constant need none.
proc reserve_hold_band {inst pin_side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
  set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]

  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driven 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![string match TIE* [[[$other getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {$driven || [llength [$net getBTerms]]} {
      incr inputs
    }
  }

  set box [$inst getBBox]
  set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  set width [expr {5 * $inputs * $buffer_area / (0.5 * $height)}]
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set band [expr {round($width * $dbu)}]
  if {$pin_side eq "left"} {
    set x_max [expr {[$box xMin] - $halo}]
    set x_min [expr {$x_max - $band}]
  } else {
    set x_min [expr {[$box xMax] + $halo}]
    set x_max [expr {$x_min + $band}]
  }
  set blockage [odb::dbBlockage_create $block $x_min [$box yMin] $x_max [$box yMax]]
  $blockage setSoft
  puts "[$inst getName]: $inputs driven inputs, hold band [format %.2f $width] um on the $pin_side"
}

# Places a macro with its lower-left corner near x, y (um), snapped down to the row grid of the core.
# place_macro then moves it onto the routing tracks, since the router finds no access to pins between tracks.
proc place_macro_at {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set x [expr {[$core xMin] + (round($x * $dbu) - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + (round($y * $dbu) - [$core yMin]) / $row_height * $row_height}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "[$inst getName] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient"
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}
