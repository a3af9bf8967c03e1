# HOST PORT REGISTERS TOWARD THE SLICE'S MEAN CLOCK ARRIVAL
# Sourced in the route step after detailed routing and before the routed repair, at the top only. The plan puts
# the host port registers at the mean clock arrival of the slice, which flat timing measures over every register of
# the top and the partitions. The top's session counts the partitions' registers from their views
# (partition_clocks.tcl and ilex_slice_means below). In order:
#
# - ilex_bank_clock_lead delays the banks' clock pins where the top's own mean lies far after the slice's.
# - ilex_align_host_clock first gives the clock cells above late groups of host port registers the super-low
#   threshold voltage (ilex_speed_late_host_groups), then sets the host ports' budgets against the slice's mean
#   (ilex_host_port_budgets) for the routed repair. Registers that capture a host input and launch no host output
#   and lie early take their clock later: each leaf clock net that drives such registers gets buffers ahead of its
#   leaf buffer, one for each step of the gap between its registers' mean arrival and the slice's mean, at most
#   max_stages. Where the leaf also clocks other registers and holds at least min_shared host registers, a copy of
#   the leaf buffer (clock_slew.tcl) takes the host registers, and the buffers go ahead of the copy. Registers that
#   launch a host output keep their leaves, since their output budget counts from the same mean and a stage would
#   use it up; where a group of them behind one clock gate lies more than launch_window_ps early, the gate's first
#   buffer takes the slower threshold voltage (the DRS response port's entries, 22 to 30 ps early in
#   ilex_dir_route_11), and so does the leaf buffer of such a group without a gate. Only the new cells move in
#   legalization, and the changed nets are routed again.
# - ilex_trim_host_hold, after the routed repair, takes back hold padding that the host ports' setup needs.
#
# In ilex_dir_route_11 global routing's estimate had put the host port registers 14 to 18 ps later against the
# top's mean than the extracted layout did, and their hold repair had run on it, which is why these steps run on
# the routed layout.
source $::env(ILEX_FLOW)/clock_slew.tcl

# Two lists: the registers that capture a host input and launch no host output, and those that launch a host output.
proc ilex_host_registers {} {
  set host_in [get_ports -filter "direction == input" {hreq_* hrsp_*}]
  set host_out [get_ports -filter "direction == output" {hreq_* hrsp_*}]
  set capture [dict create]
  set launch [dict create]
  foreach object [get_fanout -from $host_in -endpoints_only -flat] {
    if {[catch {get_property $object is_port} is_port] || $is_port} continue
    dict set capture [get_full_name [get_cells -of_objects $object]] 1
  }
  foreach object [get_fanin -to $host_out -startpoints_only -flat] {
    if {[catch {get_property $object is_port} is_port] || $is_port} continue
    set name [get_full_name [get_cells -of_objects $object]]
    dict set launch $name 1
    if {[dict exists $capture $name]} {
      dict unset capture $name
    }
  }
  return [list [dict keys $capture] [dict keys $launch]]
}

# The buffer that a clock gate drives, above the register's leaf buffer, or NULL where the register's clock
# passes no clock gate within eight buffers.
proc ilex_gated_root {inst} {
  set iterm [$inst findITerm CLK]
  set below "NULL"
  for {set level 0} {$level < 8} {incr level} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return "NULL"
    }
    set driver "NULL"
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $below
    }
    if {![string match BUF* $master]} {
      return "NULL"
    }
    set below $driver
    set iterm [$driver findITerm A]
  }
  return "NULL"
}

proc ilex_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# The buffer that drives the register's clock pin, or NULL.
proc ilex_leaf_buffer {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "NULL"
  }
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
      return [$candidate getInst]
    }
  }
  return "NULL"
}

# THE SLICE'S MEAN CLOCK ARRIVAL
# The early and late arrival of the rising edge of clk at a pin, at one corner, from the timer's arrival report.
proc ilex_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "ILEX slice mean: no arrival of clk at [get_full_name $pin] at the $corner corner"
  }
  return [list $early $late]
}

# {corner {slice top count}}: the mean arrival, midway between early and late, over the registers of the whole
# slice, and over the top's own registers alone, at each corner, and the count of the slice's registers. A partition's registers count as its clock pin's arrival
# plus their mean arrival inside it, which partition_clocks.tcl measured on its views (ILEX_PARTITION_CLOCKS, lines
# of module, corner, count and mean). Before this, the flow took the slice's mean as the top's plus a fixed lead of
# 12 ps, measured on one layout; with the BIRsp turn counts the partitions' registers came 21 ps before the top's,
# and the host port registers were set 33 ps late.
proc ilex_slice_means {} {
  if {![info exists ::env(ILEX_PARTITION_CLOCKS)] || ![file readable $::env(ILEX_PARTITION_CLOCKS)]} {
    error "ILEX slice mean: ILEX_PARTITION_CLOCKS names no readable file"
  }
  set inside [dict create]
  set file [open $::env(ILEX_PARTITION_CLOCKS)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4} {
      error "ILEX slice mean: unparsed line '$line' in $::env(ILEX_PARTITION_CLOCKS)"
    }
    lassign $line module corner count mean
    dict set inside $module $corner [list $count $mean]
  }
  close $file

  set registers [::clock_arrival::sinks clk]
  set means [dict create]
  foreach corner {slow fast} {
    if {![dict exists $registers $corner]} {
      error "ILEX slice mean: no register arrivals at the $corner corner"
    }
    set times [dict values [dict get $registers $corner]]
    set top_sum [tcl::mathop::+ {*}$times]
    set sum $top_sum
    set count [llength $times]
    foreach inst [[ord::get_db_block] getInsts] {
      set module [[$inst getMaster] getName]
      if {$module ni {ilex_bank ilex_snoop}} continue
      if {![dict exists $inside $module $corner]} {
        error "ILEX slice mean: no clock figures of $module at the $corner corner"
      }
      lassign [dict get $inside $module $corner] n mean
      lassign [ilex_pin_arrival [get_pins [$inst getName]/clk] $corner] early late
      set sum [expr {$sum + $n * (($early + $late) / 2.0 + $mean)}]
      incr count $n
    }
    dict set means $corner [list [expr {$sum / $count}] [expr {$top_sum / [llength $times]}] $count]
    puts [format "ILEX slice mean: %s corner, slice %.1f ps over %d registers, top's own %.1f ps" $corner \
      [expr {$sum / $count}] $count [expr {$top_sum / [llength $times]}]]
  }
  return $means
}

# HOST PORT BUDGETS AGAINST THE SLICE'S MEAN
# The functional SDC counts the host ports' 620 ps from the top register nearest the top's own mean, as sign-off
# times the top on the partitions' views. Flat timing counts them from the register nearest the slice's mean,
# which shares little more than the tree's trunk with the host port registers. For the routed steps, each side of
# the host port takes the reference that is tighter for setup at the slow corner: the SDC's register, or the top
# register farthest from the host pins among those within window_ps of the slice's mean at both corners. Inputs
# take the later arrival, outputs the earlier required time; hold counts from the same register at every corner.
proc ilex_host_port_budgets {means window_ps} {
  set reference [at_mean_arrival clk]
  set sdc_pin [get_pins [lindex $reference [expr {[lsearch -exact $reference -reference_pin] + 1}]]]
  set host_in [get_ports -filter "direction == input" {hreq_* hrsp_*}]
  set host_out [get_ports -filter "direction == output" {hreq_* hrsp_*}]

  # The host pins' centre.
  set xs 0.0; set ys 0.0; set n 0
  foreach port [concat $host_in $host_out] {
    set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr n
  }
  set xs [expr {$xs / $n}]; set ys [expr {$ys / $n}]

  set registers [::clock_arrival::sinks clk]
  set slow_mean [lindex [dict get $means slow] 0]
  set fast_mean [lindex [dict get $means fast] 0]
  set slice_pin ""
  set farthest -1.0
  dict for {pin time} [dict get $registers slow] {
    if {abs($time - $slow_mean) > $window_ps} continue
    if {![dict exists $registers fast $pin] || abs([dict get $registers fast $pin] - $fast_mean) > $window_ps} continue
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $xs, ([$box yMin] + [$box yMax]) / 2.0 - $ys)}]
    if {$distance > $farthest} {
      set farthest $distance
      set slice_pin $pin
    }
  }
  if {$slice_pin eq ""} {
    error "ILEX host budgets: no top register within $window_ps ps of the slice's mean at both corners"
  }
  # Each side keeps the reference under which its worst setup slack at the slow corner is lower. Its hold then
  # counts from the earlier of the two registers' early arrivals (inputs) or the later of their late arrivals
  # (outputs) at the fast corner, so that neither reference's hold is left unmet there.
  set arrivals [dict create]
  foreach corner {slow fast} {
    dict set arrivals sdc $corner [ilex_pin_arrival $sdc_pin $corner]
    dict set arrivals slice $corner [ilex_pin_arrival $slice_pin $corner]
  }
  set sides [list inputs set_input_delay $host_in -from 0 outputs set_output_delay $host_out -to 1]
  set chosen {}
  foreach {side command ports direction edge} $sides {
    set sdc_slack [get_property [lindex [find_timing_paths $direction $ports -path_delay max] 0] slack]
    $command -clock clk -reference_pin $slice_pin -max 620 $ports
    set slice_slack [get_property [lindex [find_timing_paths $direction $ports -path_delay max] 0] slack]
    if {$slice_slack < $sdc_slack} {
      set used slice; set other sdc
    } else {
      set used sdc; set other slice
      $command {*}$reference -max 620 $ports
    }
    # Inputs: the other's early arrival less this one's; outputs: this one's late arrival less the other's. Hold is
    # judged at the fast corner, where it is tight; a shift taken from the slow corner's longer clock paths
    # padded the host inputs by some 10 ps more than flat timing asks (ilex_dir_route_15, first trial).
    set this [lindex [dict get $arrivals $used fast] $edge]
    set that [lindex [dict get $arrivals $other fast] $edge]
    set shift [expr {min(0.0, $edge ? $this - $that : $that - $this)}]
    $command {*}[expr {$used eq "slice" ? [list -clock clk -reference_pin $slice_pin] : $reference}] -min $shift $ports
    lappend chosen [format "%s from the %s (%.1f ps, against %.1f), hold %.1f ps" $side \
      [expr {$used eq "slice" ? "slice's" : "SDC's"}] [expr {min($sdc_slack, $slice_slack)}] \
      [expr {max($sdc_slack, $slice_slack)}] $shift]
  }
  puts [format "ILEX host budgets: the SDC's reference %s, the slice's %s, %.0f um from the host pins;\
 worst setup: %s" [get_full_name $sdc_pin] [get_full_name $slice_pin] [expr {$farthest / 1000.0}] [join $chosen ", "]]
}

# THE BANKS' CLOCK AGAINST THE TOP'S
# The tree builder balances the top's registers to the latest registers inside each partition, which the views give
# as the clock pin's insertion, so the top's registers come after the partitions' mean: the slice's mean lay 24 ps
# before the top's own with the BIRsp turn counts, and 11 ps after it in ilex_dir_route_14. The host port registers
# must sit within 30 ps of the slice's mean, and the SDC times their inputs from the top's mean, so a wide gap leaves
# them no place. Where the gap exceeds gap_ps, each bank's clock pin gets up to max_stages buffers ahead of it, one at
# a time, each of the size from the list that brings the four pins nearest a common arrival that moves the slice's
# mean to gap_ps before the top's. Only the new cells move in legalization, and their nets are routed.
proc ilex_bank_clock_lead {gap_ps max_stages cells} {
  set block [ord::get_db_block]
  set spef $::env(RESULTS_DIR)/5_2_bank_clock.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(ILEX_FLOW)/flow.sdc
  set_propagated_clock [all_clocks]

  lassign [dict get [ilex_slice_means] slow] slice top count
  set gap [expr {$top - $slice}]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ilex_bank"} {
      lappend banks $inst
    }
  }
  set file [open $::env(ILEX_PARTITION_CLOCKS)]
  set bank_registers 0
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "ilex_bank" && [lindex $line 1] eq "slow"} {
      set bank_registers [lindex $line 2]
    }
  }
  close $file
  if {$gap <= $gap_ps || ![llength $banks] || $bank_registers == 0} {
    puts [format "ILEX bank clock: the slice's mean lies %.1f ps before the top's, left alone" $gap]
    return
  }
  set delay [expr {($gap - $gap_ps) * $count / ([llength $banks] * $bank_registers)}]
  set mids {}
  foreach bank $banks {
    lassign [ilex_pin_arrival [get_pins [$bank getName]/clk] slow] early late
    lappend mids [expr {($early + $late) / 2.0}]
  }
  set aim [expr {[tcl::mathop::+ {*}$mids] / [llength $mids] + $delay}]
  puts [format "ILEX bank clock: the slice's mean lies %.1f ps before the top's; the bank pins move %.1f ps later, to %.1f ps" \
    $gap $delay $aim]

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  set rewire {}
  set n 0
  foreach bank $banks {
    set pin [get_pins [$bank getName]/clk]
    set pin_x [expr {double([lindex [[$bank findITerm clk] getAvgXY] 1]) / $dbu}]
    set below [expr {double([[$bank getBBox] yMin]) / $dbu - 2.0}]
    for {set stage 0} {$stage < $max_stages} {incr stage} {
      lassign [ilex_pin_arrival $pin slow] early late
      set now [expr {($early + $late) / 2.0}]
      if {$aim - $now < 3.0} break
      lappend rewire [[[$bank findITerm clk] getNet] getName]
      set name bank_clock_lead_$n
      incr n
      set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -buffer_name $name \
        -net_name net_$name -location [list $pin_x $below]]
      [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
      set best ""
      foreach cell $cells {
        replace_cell $buffer $cell
        lassign [ilex_pin_arrival $pin slow] early late
        set miss [expr {abs($aim - ($early + $late) / 2.0)}]
        if {$best eq "" || $miss < $best_miss} {
          set best $cell
          set best_miss $miss
        }
      }
      replace_cell $buffer $best
      set_dont_touch $buffer
      lassign [ilex_pin_arrival $pin slow] early late
      puts [format "ILEX bank clock: %s, %s ahead of its pin, %.1f ps to %.1f ps" [$bank getName] $best $now \
        [expr {($early + $late) / 2.0}]]
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $rewire] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "ILEX bank clock: $n buffers ahead of the bank pins"
}

# LATE HOST REGISTERS
# The clock cells above a leaf buffer, from the leaf up to the clock's port, through buffers and clock gates.
proc ilex_clock_chain {leaf} {
  set chain [list $leaf]
  set inst $leaf
  for {set level 0} {$level < 32} {incr level} {
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} break
    set driver "NULL"
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} break
    lappend chain $driver
    set inst $driver
  }
  return $chain
}

# {host registers} under a clock cell, through buffers and clock gates; host is a dict of host register names.
proc ilex_clock_subtree {inst host} {
  set registers 0
  set hosts 0
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      set output "NULL"
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output $iterm
        }
      }
      if {$output eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
          lappend next $load
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          incr registers
          if {[dict exists $host [$load getName]]} {
            incr hosts
          }
        }
      }
    }
    set front $next
  }
  return [list $hosts $registers]
}

# The mean midway arrival at the slow corner over a list of register names.
proc ilex_register_mean {names} {
  set sum 0.0
  foreach name $names {
    lassign [ilex_pin_arrival [get_pins [get_full_name [get_cells $name]]/CLK] slow] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $names]}]
}

# Host port registers whose leaf buffer's group lies more than late_ps after the target (capture_late_ps where at
# least half of them are capture-only) take their clock earlier:
# the clock cells above them, from the leaf up while at least half of the registers under a cell are host port
# registers, take the super-low threshold voltage one at a time, on the same footprint and pins, until the group is
# within late_ps. The tree builder balances the host registers with the top's own, and the top's mean can lie after
# the slice's (by 21 ps with the BIRsp turn counts), which no added stage mends.
proc ilex_speed_late_host_groups {names capture target late_ps capture_late_ps} {
  set block [ord::get_db_block]
  set host [dict create]
  foreach name $names {
    set inst [ilex_find_inst $name]
    if {$inst ne "NULL"} {
      dict set host [$inst getName] 1
    }
  }
  set groups [dict create]
  dict for {name _} $host {
    set leaf [ilex_leaf_buffer [$block findInst $name]]
    if {$leaf ne "NULL"} {
      dict lappend groups [$leaf getName] $name
    }
  }
  # A group of capture-only registers may lie up to capture_late_ps late: the SDC counts the host inputs from the
  # top's own mean, which lies after the slice's, and their setup is lost as they move earlier.
  set capture_only [dict create]
  foreach name $capture {
    set inst [ilex_find_inst $name]
    if {$inst ne "NULL"} {
      dict set capture_only [$inst getName] 1
    }
  }
  set late {}
  set bound [dict create]
  dict for {leaf members} $groups {
    set limit $late_ps
    set launching 0
    foreach member $members {
      if {![dict exists $capture_only $member]} {
        incr launching
      }
    }
    if {2 * $launching <= [llength $members]} {
      set limit $capture_late_ps
    }
    dict set bound $leaf $limit
    set group_mean [ilex_register_mean $members]
    if {$group_mean > $target + $limit} {
      lappend late [list $group_mean $leaf]
    }
  }
  set swaps 0
  foreach item [lsort -real -decreasing -index 0 $late] {
    lassign $item before leaf
    set members [dict get $groups $leaf]
    set group_mean [ilex_register_mean $members]
    set changed {}
    set limit [dict get $bound $leaf]
    foreach cell [ilex_clock_chain [$block findInst $leaf]] {
      if {$group_mean <= $target + $limit} break
      lassign [ilex_clock_subtree $cell $host] hosts registers
      if {$registers == 0 || 2 * $hosts < $registers} break
      set master [[$cell getMaster] getName]
      set faster [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
      if {$faster eq $master || [[ord::get_db] findMaster $faster] eq "NULL"} continue
      $cell swapMaster [[ord::get_db] findMaster $faster]
      lappend changed [$cell getName]
      incr swaps
      set group_mean [ilex_register_mean $members]
    }
    puts [format "ILEX host clock: leaf %s, %d host registers at %.1f ps, %.1f ps after %d cells take SLVT (%s)" \
      $leaf [llength $members] $before $group_mean [llength $changed] [join $changed " "]]
  }
  puts "ILEX host clock: $swaps clock cells take SLVT for [llength $late] late groups"
}

proc ilex_align_host_clock {offset_ps window_ps late_ps capture_late_ps step_ps max_stages min_shared buffer_cell launch_window_ps} {
  set block [ord::get_db_block]
  set spef $::env(RESULTS_DIR)/5_2_host_clock.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(ILEX_FLOW)/flow.sdc
  set_propagated_clock [all_clocks]

  # Midway arrivals of every register's clock pin at the slow corner, as the port budgets take them.
  set arrivals [dict get [::clock_arrival::sinks clk] slow]
  set means [ilex_slice_means]
  lassign [dict get $means slow] mean top
  set at [dict create]
  dict for {pin time} $arrivals {
    dict set at [get_full_name $pin] $time
  }
  set target [expr {$mean + $offset_ps}]
  puts [format "ILEX host clock: slice's mean %.1f ps at SS (top's own %.1f ps), target %.1f ps" $mean $top $target]

  lassign [ilex_host_registers] capture launch
  ilex_speed_late_host_groups [concat $capture $launch] $capture $target $late_ps $capture_late_ps
  # The routed repair that follows times the host ports against the slice's mean, from the clock as it now stands.
  ilex_host_port_budgets [ilex_slice_means] $window_ps

  # Registers that launch a host output, grouped by the first buffer below their clock gate or else by their leaf
  # buffer, whose mean arrival lies more than launch_window_ps before the target: that buffer takes the regular threshold voltage in place of the low one, a
  # few picoseconds later on the same footprint and pins, so that its wires stay. A buffer stage would move them
  # by a whole step, more than their output paths allow.
  set roots [dict create]
  foreach name $launch {
    set inst [ilex_find_inst $name]
    if {$inst eq "NULL" || ![dict exists $at $name/CLK]} continue
    set root [ilex_gated_root $inst]
    if {$root eq "NULL"} {
      # No clock gate: the register's own leaf buffer.
      set root [ilex_leaf_buffer $inst]
    }
    if {$root eq "NULL"} continue
    dict lappend roots [$root getName] [dict get $at $name/CLK]
  }
  dict for {root_name times} $roots {
    set root [$block findInst $root_name]
    set master [[$root getMaster] getName]
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set slower [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
    if {$target - $group_mean > $launch_window_ps && $slower ne $master} {
      $root swapMaster [[ord::get_db] findMaster $slower]
      puts [format "ILEX host clock: %s, %d launching host registers at %.1f ps, %s to %s" $root_name \
        [llength $times] $group_mean $master $slower]
    } else {
      puts [format "ILEX host clock: %s, %d launching host registers at %.1f ps, left alone" $root_name \
        [llength $times] $group_mean]
    }
  }

  # Leaf nets of the capture-only host registers.
  set leaves [dict create]
  foreach name $capture {
    set inst [ilex_find_inst $name]
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    dict lappend leaves [[$clk getNet] getName] $name
  }
  puts "ILEX host clock: [llength $capture] capture-only host registers on [dict size $leaves] clock nets"

  set edits {}
  dict for {net_name names} $leaves {
    set net [$block findNet $net_name]
    set driver "NULL"
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    set shared [expr {$sinks != [llength $names]}]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || \
        ($shared && [llength $names] < $min_shared)} {
      puts "ILEX host clock: $net_name left alone ([llength $names] of its $sinks sinks are capture-only host registers)"
      continue
    }
    set times {}
    foreach name $names {
      if {[dict exists $at $name/CLK]} {
        lappend times [dict get $at $name/CLK]
      }
    }
    if {![llength $times]} continue
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set stages [expr {min($max_stages, int(round(($target - $leaf_mean) / $step_ps)))}]
    puts [format "ILEX host clock: %s, %d of %d sinks at %.1f ps, %d stages" $net_name [llength $names] $sinks \
      $leaf_mean [expr {max($stages, 0)}]]
    if {$stages > 0} {
      lappend edits [list $driver $stages [expr {$shared ? $names : {}}]]
    }
  }
  if {![llength $edits]} return

  # Every cell keeps its place but the new buffers.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set n 0
  set rewire {}
  foreach edit $edits {
    lassign $edit driver stages names
    if {[llength $names]} {
      # A leaf that also clocks other registers keeps them: a copy of its buffer takes the host registers.
      set loads {}
      set xs 0.0; set ys 0.0
      foreach name $names {
        set inst [ilex_find_inst $name]
        lappend loads "[$inst getName]/CLK"
        set box [$inst getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2000.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2000.0}]
      }
      set name hostleaf_$n
      lappend rewire [[$driver findITerm Y] getNet]
      ilex_clone_leaf $driver $loads $name [expr {$xs / [llength $names]}] [expr {$ys / [llength $names]}]
      set driver [$block findInst $name]
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    lappend rewire [$input getNet]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name hostclk_$n
      incr n
      set buffer [insert_buffer -buffer_cell $buffer_cell \
        -load_pins [get_pins "[$driver getName]/[[$input getMTerm] getName]"] -location [list $x $y] \
        -buffer_name $name -net_name net_$name]
      [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The nets that fed the leaf buffers now end at the new buffers: their old wires go.
  foreach net $rewire {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "ILEX host clock: $n buffers ahead of [llength $edits] leaf buffers"
}

# HOLD PADDING ON THE HOST PORTS
# Called after the routed repair. The hold repairs after the tree pad the host port paths with both corners loaded,
# and overshoot. In ilex_dir_route_13 the path from hreq_tag[2] kept 20.9 ps of hold at FF and 7.1 ps of setup at
# SS against the top's mean, and the path from the DRS response port to hrsp_data[2] 62.5 ps of hold and 16.9 ps
# of setup, behind two delay cells. Flat timing counts the host ports' 620 ps from a register at the slice's mean,
# which shares less of the tree with the port registers, and missed setup there by 8.2 and 0.3 ps. On the layout's
# own extraction, with the host ports' budgets set against the slice's mean (ilex_host_port_budgets, whose
# reference lies within window_ps of it), each host port path whose setup slack is under setup_margin_ps loses one hold
# buffer or delay cell, the slowest at FF that still leaves hold_floor_ps on every path through it. Where none
# can go, a BUFx4 or BUFx3 hold buffer becomes a BUFx2, about 4 ps faster at FF and 9 ps at SS, and on a path
# without hold cells its three slowest LVT or RVT gates take SLVT. Only hold cells that drive a single load count,
# at most max_trims cells change, and the nets of the removed and smaller cells are routed again.
proc ilex_trim_host_hold {window_ps setup_margin_ps hold_floor_ps max_trims} {
  set block [ord::get_db_block]
  set spef $::env(RESULTS_DIR)/5_2_host_trim.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  # The routed steps drop the host ports' delays, which the functional SDC sets from the mean arrival.
  set ::clock_tree_built 1
  read_sdc $::env(ILEX_FLOW)/flow.sdc
  set_propagated_clock [all_clocks]
  ilex_host_port_budgets [ilex_slice_means] $window_ps
  set host_in [get_ports -filter "direction == input" {hreq_* hrsp_*}]
  set host_out [get_ports -filter "direction == output" {hreq_* hrsp_*}]

  # The libraries' time unit is the picosecond.
  set limit $setup_margin_ps
  set paths [concat \
    [find_timing_paths -path_delay max -from $host_in -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] \
    [find_timing_paths -path_delay max -to $host_out -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]]
  puts "ILEX host hold: [llength $paths] host port paths under [format %.1f $limit] ps of setup slack"
  set trims {}
  set resized {}
  set swapped {}
  foreach path [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] {
    if {[llength $trims] + [llength $resized] + [llength $swapped] >= $max_trims} break
    lassign $path setup path
    set end [get_full_name [get_property $path endpoint]]

    # Candidates on the path: hold cells that drive one load
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match hold* $name] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      if {[lsearch -exact [concat $trims $resized] $name] >= 0} continue
      set loads [llength [lsearch -all -inline -not [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        $iterm isOutputSignal }] 1]]
      if {$loads == 1} {
        lappend candidates $name
      }
    }

    # The slowest that hold allows. Its delay at FF is the rise between the earliest arrivals at its pins.
    set chosen ""
    set chosen_delay 0.0
    set worst_hold ""
    foreach name $candidates {
      set input [get_pins $name/A]
      set output [get_pins $name/Y]
      set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                           [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
      set hold_paths [find_timing_paths -path_delay min -through $output -group_path_count 1]
      if {![llength $hold_paths]} continue
      set hold [get_property [lindex $hold_paths 0] slack]
      if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
      }
      if {$hold - $delay >= $hold_floor_ps && $delay > $chosen_delay} {
        set chosen $name
        set chosen_delay $delay
      }
    }
    if {$chosen ne ""} {
      puts [format "ILEX host hold: %s, setup %.1f ps, %s goes (%.1f ps at FF)" $end $setup $chosen $chosen_delay]
      lappend trims $chosen
      continue
    }

    # Else a smaller hold buffer
    set smaller ""
    foreach name $candidates {
      if {![regexp {^BUFx[34]_ASAP7_75t_R$} [[[$block findInst $name] getMaster] getName]]} continue
      set hold_paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
      if {[llength $hold_paths] && [get_property [lindex $hold_paths 0] slack] >= $hold_floor_ps + 6.0} {
        set smaller $name
        break
      }
    }
    if {$smaller ne ""} {
      puts [format "ILEX host hold: %s, setup %.1f ps, %s becomes a BUFx2" $end $setup $smaller]
      lappend resized $smaller
      continue
    }

    # Else the path's three slowest gates in LVT or RVT take SLVT, which has the same footprint and pins
    set gates {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        # Port cells are kept as they are (dont_touch).
        if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] && ![string match SDF* $master]
            && ![[$block findInst [get_full_name $cell]] isDoNotTouch]
            && [lsearch -exact $swapped [get_full_name $cell]] < 0
            && [[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
          lappend gates [list [expr {$arrival - $previous}] [get_full_name $cell] ${stem}SL]
        }
      }
      set previous $arrival
    }
    set count 0
    foreach gate [lsort -real -decreasing -index 0 $gates] {
      lassign $gate delay name faster
      set hold_paths [find_timing_paths -path_delay min -through [get_pins -of_objects [get_cells $name] \
        -filter "direction == output"] -group_path_count 1]
      if {[llength $hold_paths] && [get_property [lindex $hold_paths 0] slack] < $hold_floor_ps + 5.0} continue
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $faster]
      lappend swapped $name
      incr count
      if {$count == 3} break
    }
    puts [format "ILEX host hold: %s, setup %.1f ps, %d gates take SLVT" $end $setup $count]
  }
  if {![llength $trims] && ![llength $resized]} {
    puts "ILEX host hold: [llength $swapped] gates take SLVT, no cell is removed"
    return
  }

  # EDITS AND ROUTING
  global_route -start_incremental
  set nets {}
  foreach name [concat $trims $resized] {
    set cell [$block findInst $name]
    lappend nets [[[$cell findITerm A] getNet] getName] [[[$cell findITerm Y] getNet] getName]
  }
  set bufx2 [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  foreach name $resized {
    [$block findInst $name] swapMaster $bufx2
  }
  # remove_buffers with no instance strips every buffer, so it runs only on a full list.
  if {[llength $trims]} {
    set instances [get_cells $trims]
    if {[llength $instances] != [llength $trims]} {
      error "ILEX host hold: [llength $trims] cells named, [llength $instances] found"
    }
    remove_buffers {*}$instances
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "ILEX host hold: [llength $trims] cells removed, [llength $resized] made smaller, [llength $swapped] gates take SLVT"
}
