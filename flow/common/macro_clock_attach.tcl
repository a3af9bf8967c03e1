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
