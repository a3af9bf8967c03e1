# CLOCK SLEW AT THE REGISTERS
# Sourced after global routing, with the routes in memory. The specification bounds the slew at every register
# clock pin at the typical corner, for which the flow loads no library. In the sign-off extraction of
# ilex_dir_route_10 (run ilex_dir_signoff_3) a clock pin's slew at the slow corner was 1.06 to 1.30 times its
# typical one, the low end where the wire and not the driver makes the slew. Its twelve pins over the limit
# hung at the far ends of two clock nets that global routing had taken round the crowded top rows of the strip
# (115.7 um of wire for 16 registers within 21 x 10 um), and the wire, not the leaf buffer, made their slew
# (36 ps at the buffer, 75 ps at the pins).
#
# Clock gates are left alone: the limit is the registers', and a buffer ahead of a gate delays its whole tree (in
# a trial that did so, the snoop-job registers of one bank took the clock 100 ps later, 740 ps against the
# limit of 646 on insertion).
#
# Each clock net whose register clock pins read over the bar at the slow corner on global-route parasitics gets leaf
# buffers: the worst pin and the other pins over the bar within reach of it take a copy of the net's leaf buffer
# at their middle, fed as the leaf buffer is, which then drives them alone, and so on until no pin of the net is
# left. A net that no buffer drives gets a buffer stage instead. A first trial added a stage after the leaf
# buffer, and the registers of the snoop-job stage of one bank then took the clock 656 ps after the pin, against
# the limit of 646 on insertion. The bar is the typical limit less
# a margin for the wire-dominated ratio. New nets are clock nets, so they keep the clock's routing layers, and
# are routed incrementally. A second pass takes what the first left over the bar. The route step's timing
# repair then sees the new arrivals.
proc ilex_clock_pins_over {bar_ps} {
  set over [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      set slew [get_property [get_pins -quiet [$iterm getName]] slew_max_rise]
      if {$slew ne "" && $slew > $bar_ps} {
        dict lappend over [$net getName] [list $iterm $slew]
      }
    }
  }
  return $over
}

proc ilex_clock_slew_repair {bar_ps buffer_cell reach_um passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set n 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -global_routing
    set over [ilex_clock_pins_over $bar_ps]
    puts "ILEX clock slew, pass $pass: [dict size $over] clock nets with pins over $bar_ps ps at the slow corner"
    if {![dict size $over]} return
    global_route -start_incremental
    dict for {net_name pins} $over {
      # Worst pin first; each cluster takes the pins over the bar within reach of its first pin.
      set pins [lsort -real -decreasing -index 1 $pins]
      while {[llength $pins]} {
        set seed [[lindex $pins 0 0] getInst]
        lassign [ilex_inst_centre $seed] sx sy
        set loads {}; set rest {}
        set xs 0.0; set ys 0.0; set worst 0.0
        foreach entry $pins {
          lassign $entry iterm slew
          lassign [ilex_inst_centre [$iterm getInst]] x y
          if {abs($x - $sx) + abs($y - $sy) > $reach} {
            lappend rest $entry
            continue
          }
          lappend loads [$iterm getName]
          set xs [expr {$xs + $x}]
          set ys [expr {$ys + $y}]
          set worst [expr {max($worst, $slew)}]
        }
        set pins $rest
        set x [expr {$xs / [llength $loads] / $dbu}]
        set y [expr {$ys / [llength $loads] / $dbu}]
        set name clkslew_$n
        incr n
        set driver [ilex_net_driver [$block findNet $net_name]]
        if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
          set how "a copy of [$driver getName]"
          ilex_clone_leaf $driver $loads $name $x $y
        } else {
          set how "a new stage"
          set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $loads] -location [list $x $y] \
            -buffer_name $name -net_name $name]
          [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
        }
        puts [format "ILEX clock slew: %s, %s, drives %d pins of %s (worst %.1f ps) from %.2f %.2f" \
          $name $how [llength $loads] $net_name $worst $x $y]
      }
    }
    global_connect
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  set left [ilex_clock_pins_over $bar_ps]
  puts "ILEX clock slew: [dict size $left] clock nets with pins over $bar_ps ps after $passes passes"
  dict for {net_name pins} $left {
    foreach entry $pins {
      lassign $entry iterm slew
      puts [format "ILEX clock slew left: %s %.1f ps on %s" [$iterm getName] $slew $net_name]
    }
  }
}

proc ilex_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A copy of the net's leaf buffer, fed from the same net as the buffer, takes the loads, so that they keep the
# same number of stages from the root and take the clock about when the buffer's other loads do.
proc ilex_clone_leaf {driver loads name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input_net "NULL"
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_net [$iterm getNet]
    }
  }
  set master [$driver getMaster]
  set clone [odb::dbInst_create $block $master $name]
  # The net takes a name of its own: a netlist can't hold an instance and a net of one name.
  set net [odb::dbNet_create $block net_$name]
  $net setSigType CLOCK
  foreach iterm [$clone getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $loads {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect $net
  }
  $clone setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $clone setPlacementStatus PLACED
}

proc ilex_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
