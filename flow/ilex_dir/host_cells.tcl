# PORT LOGIC IN THE HOST AND CXL.MEM REGIONS
# The same holds for the CXL.mem region at the strip's west end and the m2s_ and s2m_ pins.
# The host region's group takes its registers by name, and the region keeps every other cell out. The
# port's combinational cells, which synthesis leaves unnamed (the hrsp_ output multiplexers among them), and
# the buffers that the flow inserts later (port buffers, repair and hold buffers on the host wires) stood
# in a column just west of the region, so that each of the 589 hreq_ and hrsp_ wires crossed the region's
# west edge two or three times, and global routing overflowed there (128% at (536.9, 1.1) um). A
# combinational cell joins the region's group when all that it drives is the group's cells, the hreq_ and
# hrsp_ pins, or other such cells, and at most one of its inputs comes from elsewhere. Clock nets are left
# alone. An adopted cell outside the region is set on its nearest edge, and legalization then spreads the
# adopted cells inside it.
# The repeaters that adoption sets onto a region's edge stand there on one spot: each such run then loses all
# its buffers but the last (buffer_runs.tcl).
source $::env(ILEX_FLOW)/buffer_runs.tcl

proc adopt_port_cells {} {
  adopt_group_cells host_port_registers {hreq_* hrsp_*}
  adopt_group_cells cxl_port_registers {m2s_* s2m_*}
  ilex_collapse_buffer_runs
}

proc port_in {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc adopt_group_cells {group_name ports} {
  set block [ord::get_db_block]
  set group [$block findGroup $group_name]
  if {$group eq "NULL"} {
    utl::error FLW 812 "No $group_name group: strip.tcl has not run on this database."
  }
  set region [lindex [[$group getRegion] getBoundaries] 0]
  set inside {}
  foreach inst [$group getInsts] {
    dict set inside $inst 1
  }
  # Candidates are the combinational cells outside every group. The set that may join is the largest one in
  # which each cell drives only the group's cells, the group's pins or other cells of the set,
  # through no clock net, and takes at most one of its inputs from elsewhere, not counting
  # nets that reach eight or more cells of the group and the set. So a wire from the strip crosses the region's
  # edge once, and a multiplexer of many outside registers stays outside. A placed buffer or inverter more
  # than 10 um from the region, on no pin of its own, is no candidate, so that the repeaters of a long wire
  # into the region stay on the wire. In the first layout with the CXL.mem region, the buffers of the RwD
  # data from the halfway stage stood in the region at its edge, 312 um from their driver (885 ps of slew).
  set reach [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
  set candidate {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    if {[$inst getPlacementStatus] ne "NONE" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set dx [expr {max([$region xMin] - [$box xMax], [$box xMin] - [$region xMax], 0)}]
      set dy [expr {max([$region yMin] - [$box yMax], [$box yMin] - [$region yMax], 0)}]
      set on_pin 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { set on_pin 1 }
      }
      if {$dx + $dy > $reach && !$on_pin} continue
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        lappend inputs $net
      }
    }
    if {[llength $outputs] == 0} continue
    dict set candidate $inst [list $outputs $inputs]
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst nets} $candidate {
      lassign $nets outputs inputs
      # Inputs from elsewhere: nets that no cell of the group or the set drives, nor one of the pins.
      set outside_inputs 0
      foreach net $inputs {
        set from_inside 0
        foreach bterm [$net getBTerms] {
          if {[port_in [$bterm getName] $ports]} {
            set from_inside 1
          }
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set other_inst [$other getInst]
            if {[dict exists $inside $other_inst] || [dict exists $candidate $other_inst]} {
              set from_inside 1
            }
          }
        }
        # A control net that fans out to many cells here (a select or an enable) crosses the edge once for
        # all of them, and is not counted.
        if {!$from_inside} {
          set loads_here 0
          foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {![$other isOutputSignal] && ([dict exists $inside $other_inst] || [dict exists $candidate $other_inst])} {
              incr loads_here
            }
          }
          if {$loads_here < 8} {
            incr outside_inputs
          }
        }
      }
      # Loads elsewhere: the driven net is a clock, or reaches another pin or a cell outside both.
      set outside_loads 0
      foreach net $outputs {
        if {[$net getSigType] eq "CLOCK"} {
          set outside_loads 1
        }
        foreach bterm [$net getBTerms] {
          if {![port_in [$bterm getName] $ports]} {
            set outside_loads 1
          }
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst ne $inst && ![dict exists $inside $other_inst] && ![dict exists $candidate $other_inst]} {
            set outside_loads 1
          }
        }
      }
      set ok [expr {$outside_loads == 0 && $outside_inputs <= 1}]
      if {!$ok} {
        dict unset candidate $inst
        set changed 1
      }
    }
  }
  set adopted 0
  dict for {inst -} $candidate {
    $group addInst $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "NONE"} {
      set x [expr {min(max([$box xMin], [$region xMin]), [$region xMax] - [$box getDX])}]
      set y [expr {min(max([$box yMin], [$region yMin]), [$region yMax] - [$box getDY])}]
      if {$x != [$box xMin] || $y != [$box yMin]} {
        $inst setLocation $x $y
      }
    }
    incr adopted
  }
  puts "Cells brought into the $group_name region: $adopted"
  return $adopted
}

# Repair at global routing legalizes its buffers right after it, with no hook between, so the two repair
# commands are wrapped to adopt the port cells first.
proc wrap_repair_for_port_cells {} {
  foreach helper {repair_design_helper repair_timing_helper} {
    if {[info procs ::ilex_unwrapped_$helper] ne ""} continue
    rename ::$helper ::ilex_unwrapped_$helper
    proc ::$helper {args} "::ilex_unwrapped_$helper {*}\$args; adopt_port_cells"
  }
}
