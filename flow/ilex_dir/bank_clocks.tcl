# BANK CLOCK PINS
# The four banks are one netlist with one insertion delay, so their clock pins must see the same edge. The tree
# builder holds them only to its skew limit, and their spread adds straight to the skew across the hierarchy.
# Each bank pin that is early gets one buffer in front of it, of the size that brings it nearest the latest.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ilex_bank"} {
    lappend bank_pins [get_pins [$inst getName]/clk]
  }
}
set latest 0.0
foreach pin $bank_pins {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}

set delay_cells [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_* */BUFx4_ASAP7_75t_* */BUFx5_ASAP7_75t_*
  */BUFx6f_ASAP7_75t_* */BUFx8_ASAP7_75t_* */BUFx12_ASAP7_75t_* */BUFx16f_ASAP7_75t_*}]
set index 0
foreach pin $bank_pins {
  set before [get_property $pin arrival_max_rise]
  if {$latest - $before < 3.0} continue

  set bank [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set pin_x [lindex [[$bank findITerm clk] getAvgXY] 1]
  set below [expr {double([[$bank getBBox] yMin]) / $dbu - 2.0}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name bank_clock_delay_$index \
    -net_name bank_clock_delay_net_$index -location [list [expr {double($pin_x) / $dbu}] $below]]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  estimate_parasitics -placement

  set best ""
  foreach cell $delay_cells {
    replace_cell $buffer $cell
    set miss [expr {abs($latest - [get_property $pin arrival_max_rise])}]
    if {$best eq "" || $miss < $best_miss} {
      set best $cell
      set best_miss $miss
    }
  }
  replace_cell $buffer $best
  set_dont_touch $buffer
  puts [format "[get_full_name $pin]: %.1f ps, %.1f ps with [get_name $best], latest %.1f ps" $before \
    [get_property $pin arrival_max_rise] $latest]
  incr index
}
