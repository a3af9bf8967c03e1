source [file dirname [file normalize [info script]]]/macro_clock_attach.tcl

# PORT BUDGETS ON THE TREE
# The level's SDC is read again now that the tree stands, so that port delays count from the mean arrival
# at the registers. The flow has unset SDC_FILE by this step, so the path comes as LEVEL_SDC.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
# Trial only: clock gates whose enable comes late off the SRAM read paths take the SLVT cell, and where that
# pulls a gate's registers more than 5 ps before the registers' mean, a buffer below the gate takes them back.
# The faster gates alone pulled some registers 16 ps earlier (run bank_macro_window_2).
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[gated_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

if {[info exists ::env(ILEX_MACRO_CLOCKS)] && $::env(ILEX_MACRO_CLOCKS) eq "skew_window_fast_gates"} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set faster {}
  foreach gate [get_cells -hierarchical * -filter "ref_name == ICGx1_ASAP7_75t_R"] {
    set paths [find_timing_paths -path_delay max -to [get_pins [get_full_name $gate]/ENA] -group_path_count 1]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 40.0} {
      set inst [$block findInst [get_full_name $gate]]
      $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
      lappend faster $inst
    }
  }
  estimate_parasitics -placement
  lassign [register_clock_arrivals] earliest mean latest
  set delayed 0
  foreach inst $faster {
    set output [$inst findITerm GCLK]
    set gated [$output getNet]
    set arrivals [lmap pin [gated_registers $gated] { get_property $pin arrival_max_rise }]
    if {![llength $arrivals] || [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] > $mean - 5.0} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] gate_delay_$delayed]
    set net [odb::dbNet_create $block gate_delay_net_$delayed]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $gated
    set box [$inst getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr delayed
  }
  puts "Clock gates given the SLVT cell: [llength $faster], with a buffer below: $delayed"
}

# The bank's macro clocks go into a window 100 ps below its latest register; the snoop engine's are balanced among
# themselves (flow/common/macro_clock_attach.tcl).
if {[info exists ::env(ILEX_MACRO_CLOCKS)] && $::env(ILEX_MACRO_CLOCKS) in {skew_window skew_window_fast_gates}} {
  balance_macro_clocks_window 100 3 22 8
} else {
  balance_macro_clocks 25 3
}

# TIMING REPAIR
repair_timing_helper -setup

# The HB delay cells, which the platform bars with its other narrow cells, pad hold with fewer cells than
# BUFx2. They are freed for the hold repair alone, since setup repair would also resize port buffers and
# rebuffers into them.
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67*]
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
