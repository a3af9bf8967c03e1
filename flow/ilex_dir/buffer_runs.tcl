# STACKED REPEATERS
# A run of buffers that stand within 3 um of one another, each driving only the next, does the work of its last
# buffer alone. Such runs form where adoption sets the repeaters of a long wire into the host or CXL.mem region
# onto the region's edge: in one routed top, the RwD data path from the halfway stage passed twelve BUFx2 on
# one spot at the CXL.mem region's east edge (about 280 ps) and the BIRsp port's path nine (about 170 ps). Every
# buffer of such a run but its last is removed. Hold buffers, which are there for their delay, clock nets, dont-touch
# cells and nets with a pin stay as they are.
proc ilex_stackable {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|HB)} [$master getName]]} { return 0 }
  if {[string match hold* [$inst getName]] || [$inst isDoNotTouch]} { return 0 }
  if {[$inst getPlacementStatus] eq "NONE"} { return 0 }
  return 1
}

# The next buffer of a run: the only load of the buffer's output, itself stackable and within 3 um.
proc ilex_next_stacked {inst reach} {
  set out [$inst findITerm Y]
  if {$out eq "NULL"} { return NULL }
  set net [$out getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $out} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1} { return NULL }
  set next [lindex $loads 0]
  if {![ilex_stackable $next]} { return NULL }
  set a [$inst getBBox]
  set b [$next getBBox]
  if {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin]) > $reach} { return NULL }
  return $next
}

proc ilex_collapse_buffer_runs {} {
  set block [ord::get_db_block]
  set reach [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  set names {}
  foreach inst [$block getInsts] {
    if {![ilex_stackable $inst]} continue
    set in [$inst findITerm A]
    if {$in eq "NULL" || [$in getNet] eq "NULL" || [[$in getNet] getSigType] ne "SIGNAL"} continue
    if {[ilex_next_stacked $inst $reach] ne "NULL"} {
      lappend names [$inst getName]
    }
  }
  # remove_buffers with no argument would take out every buffer of the design, the clock tree's too.
  if {[llength $names]} {
    remove_buffers {*}[get_cells $names]
  }
  puts "Stacked repeaters removed: [llength $names]"
  return [llength $names]
}
