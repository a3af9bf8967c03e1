# HOST PORT REGISTERS TOWARD THE SLICE'S MEAN CLOCK ARRIVAL
# Sourced in the route step after detailed routing and before the routed repair, at the top only. The plan puts
# the host port registers at the mean clock arrival of the slice. The tree builder balances them on placement
# estimates, and global routing's estimate put them 14 to 18 ps later against the top's mean than the extracted
# layout did (ilex_dir_route_11, port_data[25] of the host port and entry1[207] of the DRS response port). Their
# hold repair ran on those estimates, so that in the extracted layout a host input path held 31.5 ps of hold slack
# at FF and missed setup at SS by 1.1 ps (17.1 ps flat, against the slice's mean, which the partitions' registers
# put about 12 ps after the top's own).
#
# Registers that capture a host input and launch no host output take their clock later here: each leaf clock net
# that drives such registers gets buffers ahead of its leaf buffer, one for each step of the gap between its
# registers' mean arrival and the top's mean plus the partitions' lead, at most max_stages. Where the leaf also
# clocks other registers and holds at least min_shared host registers, a copy of the leaf buffer (clock_slew.tcl)
# takes the host registers, and the buffers go ahead of the copy. Registers that launch a host output keep their
# leaves, since their output budget counts from the same mean and a stage would use it up; where a group of them
# behind one clock gate lies more than launch_window_ps early, the gate's first buffer takes the slower threshold
# voltage (the DRS response port's entries, 22 to 30 ps early in the trial), and so does the leaf buffer of such a
# group without a gate (its read selects, 20 to 32 ps early once the entries had moved). Only the new cells move in
# legalization, and the changed nets are routed again.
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

proc ilex_align_host_clock {lead_ps step_ps max_stages min_shared buffer_cell launch_window_ps} {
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
  set mean [::clock_arrival::mean $arrivals]
  set at [dict create]
  dict for {pin time} $arrivals {
    dict set at [get_full_name $pin] $time
  }
  set target [expr {$mean + $lead_ps}]
  puts [format "ILEX host clock: top's mean %.1f ps at SS, target %.1f ps" $mean $target]

  lassign [ilex_host_registers] capture launch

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
# own extraction, each host port path whose setup slack is under reference_ps plus setup_margin_ps loses one hold
# buffer or delay cell, the slowest at FF that still leaves hold_floor_ps on every path through it. Where none
# can go, a BUFx4 or BUFx3 hold buffer becomes a BUFx2, about 4 ps faster at FF and 9 ps at SS, and on a path
# without hold cells its three slowest LVT or RVT gates take SLVT. Only hold cells that drive a single load count,
# at most max_trims cells change, and the nets of the removed and smaller cells are routed again.
proc ilex_trim_host_hold {reference_ps setup_margin_ps hold_floor_ps max_trims} {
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
  set host_in [get_ports -filter "direction == input" {hreq_* hrsp_*}]
  set host_out [get_ports -filter "direction == output" {hreq_* hrsp_*}]

  # The libraries' time unit is the picosecond.
  set limit [expr {$reference_ps + $setup_margin_ps}]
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
        if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] && ![string match SDF* $master]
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
