# MACRO CLOCK PINS
# Each macro clock pin goes back on the tree that its own net roots, at the leaf level, so that it sees the
# insertion delay of the flops beside it. A leaf net is one that a buffer drives into register clock pins.
set block [ord::get_db_block]

proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      return $net
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    if {[dict exists $::tree_roots [[$input getNet] getName]]} {
      return [$input getNet]
    }
    set net [$input getNet]
  }
}

set ::tree_roots {}
foreach entry $::macro_clock_pins {
  dict set ::tree_roots [lindex $entry 1] 1
}

# LEAF NETS
set leaves {}
foreach net [$block getNets] {
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers == 0 || $driver eq "" || [$driver findITerm A] eq "NULL"} continue
  set root [[tree_root $net] getName]
  set box [$driver getBBox]
  dict lappend leaves $root [list $net [$box xCenter] [$box yCenter]]
}

# ATTACH
# Each pin gets a copy of the nearest leaf buffer, fed from the same net and set down just outside the
# macro's pin edge, so that the macro sees the leaf level's insertion delay without a long wire behind it.
# Legalization after timing repair gives the copies their final places.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  if {![dict exists $leaves $root]} {
    utl::error FLW 803 "No register tree under $root for [[$iterm getInst] getName]."
  }
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach other [$best getITerms] {
    if {[$other isOutputSignal]} {
      set leaf_buffer [$other getInst]
    }
  }

  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$copy findITerm Y] connect $net
  $iterm connect $net

  set macro_box [[$iterm getInst] getBBox]
  set gap [expr {round(2.0 * $dbu)}]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set copy_x [expr {[$macro_box xMin] - $gap - [[$copy getMaster] getWidth]}]
  } else {
    set copy_x [expr {[$macro_box xMax] + $gap}]
  }
  $copy setLocation $copy_x $y
  $copy setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on a copy of [$leaf_buffer getName], [expr {$best_distance / double($dbu)}] um away"
  incr index
}
global_connect

# BALANCE
# A leaf buffer's input comes at a different time on each branch, so some copies came out 80 ps later than
# the others (585 against 475 to 515 ps in the bank), and the paths that these SRAMs launch missed setup.
# Once the timer has the tree, a copy that is more than the band later than the earliest macro pin moves up
# one level, onto the net that feeds its leaf buffer's driver. Called from the tree step after the SDC.
proc balance_macro_clocks {band rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach entry $::macro_clock_pins {
      set iterm [lindex $entry 0]
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend arrivals [list $iterm [get_property $pin arrival_max_rise]]
    }
    set earliest [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 1}]]
    set moved 0
    foreach pair $arrivals {
      lassign $pair iterm arrival
      if {$arrival <= $earliest + $band} continue
      set copy ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set copy [$other getInst]
        }
      }
      set feed [[$copy findITerm A] getNet]
      set parent ""
      foreach other [$feed getITerms] {
        if {[$other isOutputSignal]} {
          set parent [$other getInst]
        }
      }
      if {$parent eq "" || [$parent findITerm A] eq "NULL" || [[$parent findITerm A] getNet] eq "NULL"} continue
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect [[$parent findITerm A] getNet]
      puts "Round $round: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at [format %.1f $arrival] ps, moved up past [$parent getName]"
      incr moved
    }
    if {$moved == 0} break
  }
  estimate_parasitics -placement
  foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts "[get_full_name $pin] arrives at [format %.1f [get_property $pin arrival_max_rise]] ps"
  }
}

# WINDOW BELOW THE LATEST REGISTER (ILEX_MACRO_CLOCKS = skew_window: the bank)
# The macro clock pins aim at a window that opens a given depth, less a margin, before the latest register clock
# pin, as early as that depth lets them be. A copy that comes after the window moves up one level; a pin that
# comes before it gets one more buffer of its driver's master in series. The bank takes a depth of 100 ps: with
# 60 ps it met the partition's skew limit (54 ps routed) but its SRAM read paths into the tracker's clock gates
# missed setup by 15.5 ps (run bank_macro_window); with 100 ps its setup held (+25.4 ps in the flow) and the
# slice built on it met the top's and the hierarchy's skew limits (run bank_macro_window_3).
proc register_clock_arrivals {} {
  set macro_pins {}
  foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    dict set macro_pins [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] 1
  }
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $macro_pins [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 804 "No register clock pin with an arrival."
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [list [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
}

proc balance_macro_clocks_window {depth margin width rounds} {
  set block [ord::get_db_block]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [register_clock_arrivals] earliest mean latest
    set low [expr {$latest - $depth + $margin}]
    set high [expr {$low + $width}]
    puts "Round $round: registers' clock arrivals [format %.1f $earliest] to [format %.1f $latest] ps, macro window [format %.1f $low] to [format %.1f $high] ps"
    set moved 0
    foreach entry $::macro_clock_pins {
      set iterm [lindex $entry 0]
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set copy ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set copy [$other getInst]
        }
      }
      if {$arrival > $high} {
        set feed [[$copy findITerm A] getNet]
        set parent ""
        foreach other [$feed getITerms] {
          if {[$other isOutputSignal]} {
            set parent [$other getInst]
          }
        }
        if {$parent eq "" || [$parent findITerm A] eq "NULL" || [[$parent findITerm A] getNet] eq "NULL"} continue
        [$copy findITerm A] disconnect
        [$copy findITerm A] connect [[$parent findITerm A] getNet]
        puts "Round $round: $name at [format %.1f $arrival] ps, moved up past [$parent getName]"
        incr moved
      } elseif {$arrival < $low} {
        set delay [odb::dbInst_create $block [$copy getMaster] macro_clock_delay_$added]
        set net [odb::dbNet_create $block macro_clock_delay_net_$added]
        $net setSigType CLOCK
        set old_net [$iterm getNet]
        [$delay findITerm A] connect $old_net
        [$delay findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        set box [$copy getBBox]
        $delay setLocation [$box xMin] [expr {[$box yMin] + ($added % 2 ? 1 : -1) * [$box getDY]}]
        $delay setPlacementStatus PLACED
        puts "Round $round: $name at [format %.1f $arrival] ps, one more buffer ([$delay getName])"
        incr added
        incr moved
      }
    }
    if {$moved == 0} break
  }
  global_connect
  estimate_parasitics -placement
  lassign [register_clock_arrivals] earliest mean latest
  puts "Registers' clock arrivals [format %.1f $earliest] to [format %.1f $latest] ps, mean [format %.1f $mean] ps"
  foreach entry $::macro_clock_pins {
    set iterm [lindex $entry 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    puts "[get_full_name $pin] arrives at [format %.1f $arrival] ps ([format %+.1f [expr {$arrival - $latest}]] from the latest register)"
  }
}
