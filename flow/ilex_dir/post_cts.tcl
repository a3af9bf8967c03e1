# SCAN CHAINS IN LEAF ORDER
source $::env(ILEX_FLOW)/scan_order.tcl

source $::env(ILEX_FLOW)/bank_clocks.tcl

# PORT BUDGETS ON THE TREE
# The SDC is read again once the tree stands, so that port delays count from the mean arrival at the
# registers. The flow has unset SDC_FILE by this step.
set ::clock_tree_built 1
read_sdc $::env(ILEX_FLOW)/flow.sdc
estimate_parasitics -placement

# TIMING REPAIR
# The first setup repair strings repeaters into the regions too: they join them before the next repairs.
repair_timing_helper -setup
source $::env(ILEX_FLOW)/host_cells.tcl
adopt_port_cells

# Setup repair leaves some long nets over the slew limits (the partitions' inputs among them).
repair_design_helper
repair_timing_helper -setup

# The HB delay cells pad hold with fewer cells than BUFx2. They are freed for the hold repair alone.
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67*]

# PORT BUFFERS
# Setup repair takes out a port buffer where the port's load alone is faster (m2s_rwd_ready's). Every port
# that meets logic again gets a buffer at its pin, kept from later repairs.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set logic {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE" && ![regexp {^(BUF|HB|INV)} [$master getName]]} {
      lappend logic "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $logic]} continue

  set pin [$port getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / 1000.0}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / 1000.0}]
  set name [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
  if {[$port getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $logic] -location [list $x $y] \
      -buffer_name port_$name -net_name port_$name]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name port_$name -net_name port_$name]
  }
  set_dont_touch $buffer
  puts "port buffer at [$port getName]: [get_full_name $buffer]"
}

source $::env(ILEX_FLOW)/host_cells.tcl
adopt_port_cells
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
