# SCAN ORDER ON THE TREE
# The chains were stitched by location before the tree stood, so neighbours often hung on different leaves and
# each such link needed hold cells. Each chain keeps its flops, its first and its last, and is put in the order
# of its clock leaves, as the chain first meets them, with the flops of a leaf in their old order. Buffers that
# served scan links alone are removed.
set block [ord::get_db_block]

# The next scan flop that a net reaches through buffers alone, with those buffers added to link_buffers.
proc scan_successor {net link_buffers} {
  upvar $link_buffers buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet] buffers]
      if {$found ne ""} {
        lappend buffers $inst
        return $found
      }
    }
  }
  return ""
}

set reordered 0
set links_across 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue

  # CHAIN AS STITCHED
  set flops {}
  set buffers {}
  set flop [scan_successor [$port getNet] buffers]
  while {$flop ne ""} {
    lappend flops $flop
    set qn [[$flop findITerm QN] getNet]
    set flop [expr {$qn eq "NULL" ? "" : [scan_successor $qn buffers]}]
  }
  # A partition's chain meets no scan flop of the top.
  if {[llength $flops] < 3} continue

  # ORDER BY LEAF
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set leaves {}
  foreach flop [lrange $flops 1 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  set order [list $first]
  dict for {leaf members} $leaves {
    if {$leaf ne $last_leaf} {
      lappend order {*}$members
    }
  }
  if {[dict exists $leaves $last_leaf]} {
    lappend order {*}[dict get $leaves $last_leaf]
  }
  lappend order $last

  # RESTITCH
  set previous [[$first findITerm QN] getNet]
  foreach flop [lrange $order 1 end] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
  }
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order $i-1] findITerm CLK] getNet]} {
      incr links_across
    }
  }

  # The last flop drove scan_out through the old links, which may have been rewired above.
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_output getNet]
  set driven 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {!$driven} {
    utl::error FLW 812 "scan_out\[$chain\] lost its driver in the reorder."
  }

  # UNUSED LINK BUFFERS
  foreach buffer $buffers {
    set out [[$buffer findITerm Y] getNet]
    set loads [expr {[llength [$out getITerms]] - 1 + [llength [$out getBTerms]]}]
    if {$loads == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
    }
  }
  incr reordered [llength $order]
}
puts "Scan order: $reordered flops in leaf order, $links_across links cross between leaves"
