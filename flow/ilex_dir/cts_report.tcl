source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# FUNCTIONAL TIMING
# The layout SDC leaves scan enable free. The functional one holds it low, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(ILEX_ROOT)/constraints/ilex_dir.func.sdc
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  puts "$corner corner: hold by group, then setup by group"
  report_checks -path_delay min_max -scene $corner -format slack_only -digits 1
}
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 30 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -path_group clk -group_path_count 6 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK ARRIVALS
# The latency report adds the insertion that a partition's view gives inside its clock pin. The lists below
# give late arrivals at the slow corner for the top's registers, its clock gates and the partition pins.
report_clock_skew -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
foreach group {registers gates partitions} {
  set arrivals($group) {}
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    lappend arrivals(partitions) [get_property $pin arrival_max_rise]
    puts "partition [$inst getName] clk [format %.1f [get_property $pin arrival_max_rise]]"
  } elseif {[string match ICG* $name]} {
    set pin [get_pins [$inst getName]/CLK]
    if {[get_full_name [get_property $pin clocks]] eq "clk"} {
      lappend arrivals(gates) [get_property $pin arrival_max_rise]
    }
  } elseif {[string match SDFH* $name]} {
    set pin [get_pins [$inst getName]/CLK]
    if {[get_full_name [get_property $pin clocks]] eq "clk"} {
      lappend arrivals(registers) [get_property $pin arrival_max_rise]
    }
  }
}
foreach group {registers gates partitions} {
  set values [lsort -real $arrivals($group)]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts [format "clk %s: %d pins, %.1f to %.1f ps, mean %.1f" $group [llength $values] [lindex $values 0] \
    [lindex $values end] [expr {$total / max(1, [llength $values])}]]
}

# PORT REGISTERS
# The top's registers that a core-clock port reaches or that reach one, against the mean arrival that the
# port budgets count from. The snoop ports meet their flops inside the snoop engine.
set core_ports [get_ports {hreq_* hrsp_* m2s_* s2m_*}]
set port_registers {}
foreach pin [concat [get_fanout -from $core_ports -endpoints_only] [get_fanin -to $core_ports -startpoints_only]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [string match SDFH* [get_property $cell ref_name]]} {
    lappend port_registers [get_full_name $cell]
  }
}
set values {}
foreach name [lsort -unique $port_registers] {
  lappend values [get_property [get_pins $name/CLK] arrival_max_rise]
}
# Clock cells and wires all take the 1.05 late derate, so the late arrival is 1.05 times the nominal one.
set values [lsort -real $values]
puts [format "clk port registers: %d, %.1f to %.1f ps nominal at the slow corner, mean arrival %.1f ps" \
  [llength $values] [expr {[lindex $values 0] / 1.05}] [expr {[lindex $values end] / 1.05}] \
  [mean_clock_arrival clk slow]]

# CELLS
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
set cells 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "cells %d, area %.0f um2, hold cells %d, %.0f um2 (%.1f%% of cell area)" $cells $cell_area \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]

# SHIFT MODE
read_sdc $::env(ILEX_ROOT)/constraints/ilex_dir.shift.sdc
puts "shift mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
