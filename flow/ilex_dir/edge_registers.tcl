# REPEATERS UNDER THE PARTITION PINS
# Each partition channel has a repeater flop in the strip, which the bank budgets expect under the bank's edge.
# The placer drew bank 3's BISnp repeaters 290 um west, toward the CXL port, and after the routed repair their
# path into the bank still missed setup by 25.9 ps. A flop that drives only one partition pin, or that only a
# partition pin feeds, moves with its buffers under that pin, below the partition's edge, before the
# placement repair. Scan inputs do not count as loads, and pins on other edges are left alone. Flops in the host region stay where its fence holds them.
proc single_cell_chain {net direction} {
  set chain {}
  while {1} {
    if {[llength [$net getBTerms]]} { return {} }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    if {$direction eq "back"} {
      if {[llength $drivers] != 1 || [llength $loads] != 1} { return {} }
      set next [lindex $drivers 0]
    } else {
      if {[llength $loads] != 1} { return {} }
      set next [lindex $loads 0]
    }
    set inst [$next getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL"} { return {} }
    lappend chain $inst
    if {[$master isSequential]} { return $chain }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return {} }
    set next_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {($direction eq "back") != [$iterm isOutputSignal]} { set next_net [$iterm getNet] }
    }
    if {$next_net eq "NULL"} { return {} }
    set net $next_net
  }
}

# A partition's valid output also enables the clock gate of its repeaters, and with that gate placed 300 um
# away the top missed setup at its enable by 18.0 ps. Such a gate, reached through buffers alone, moves
# under the pin with its repeaters.
proc clock_gate_chain {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock]} continue
    if {[string match ICG* [$master getName]]} {
      return [list $inst]
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} continue
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set chain [clock_gate_chain [$other getNet]]
        if {[llength $chain]} {
          return [linsert $chain 0 $inst]
        }
      }
    }
  }
  return {}
}

# True when a register's data input, or another input pin, comes from a partition pin through buffers alone.
proc fed_by_partition {inst {input D}} {
  set iterm [$inst findITerm $input]
  if {$iterm eq "NULL"} { return 0 }
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL"} { return 0 }
    if {[[$driver getMaster] isBlock]} { return 1 }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# True when a register's output reaches a partition pin through buffers alone.
proc drives_partition {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm Q] }
  if {$iterm eq "NULL"} { return 0 }
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set next NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] || [[$other getMTerm] getName] eq "SI"} continue
      if {[[[$other getInst] getMaster] isBlock]} { return 1 }
      set next $other
    }
    if {$next eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$next getInst] getMaster] getName]]} { return 0 }
    set net [[[$next getInst] findITerm Y] getNet]
  }
  return 0
}

# A single repeater stage between two partitions (bank to snoop engine) stays where global placement put it:
# set under the snoop engine's pins, bank 1's snoop-job stage missed by 16.8 ps from the bank. A register
# that a partition output reaches beside other logic still moves under the pin. Where both sides claim a
# cell, the partition's output side wins.
proc place_edge_registers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set targets {}
  foreach direction {back forward} {
    foreach partition [$block getInsts] {
      if {![[$partition getMaster] isBlock]} continue
      set edge [[$partition getBBox] yMin]
      foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal] != ($direction eq "forward")} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] > $edge + 1000} continue
        set chains [list [single_cell_chain $net $direction]]
        if {$direction eq "forward"} {
          lappend chains [clock_gate_chain $net]
          foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
              lappend chains [list [$load getInst]]
            }
          }
        }

        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        foreach chain $chains {
          if {![llength $chain] || ![[[lindex $chain end] getMaster] isSequential]} continue
          if {$direction eq "back" && [fed_by_partition [lindex $chain end]]} continue
          if {$direction eq "forward" && [drives_partition [lindex $chain end]]} continue
          foreach inst $chain {
            dict set targets $inst [list $pin_x $edge]
          }
        }
      }
    }
  }

  set moved 0
  dict for {inst target} $targets {
    lassign $target pin_x edge
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {max($edge - 2 * $height, [$core yMin])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[[$inst getMaster] isSequential]} {
      incr moved
    }
  }
  puts "Repeater flops and clock gates set under their partition pins: $moved"
}
