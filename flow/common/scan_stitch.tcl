# SCAN STITCH
# Chains are stitched by location after global placement, one clock domain to a chain and at most 1,500
# flops each. A domain is the clock port that a flop's clock traces back to through buffers and clock gates.
# The level's scan_in and scan_out ports set the number of chains, which are shared out among the domains by
# their flop counts. Within a domain the flops are cut into vertical stripes of equal count, and each chain
# runs up the west half of its stripe and back down the east half, so it starts and ends near the south edge.
set max_chain 1500
set block [ord::get_db_block]

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL"} break
    set net [$clock_input getNet]
  }
  return ""
}

# FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  set box [$inst getBBox]
  dict lappend domains $port [list [$inst getName] [$box xCenter] [$box yCenter] $inst]
}

# CHAINS PER DOMAIN
set scan_inputs {}
foreach port [$block getBTerms] {
  if {[string match scan_in* [$port getName]]} {
    lappend scan_inputs [$port getName]
  }
}
set scan_inputs [lsort -dictionary $scan_inputs]

# A level that holds hardened partitions passes their chains from pin to pin, and names its own inputs here.
if {[info exists ::scan_chain_ports]} {
  set scan_inputs $::scan_chain_ports
}
set chain_count [llength $scan_inputs]
set flop_count 0
dict for {port flops} $domains {
  incr flop_count [llength $flops]
}
set shares {}
set given 0
dict for {port flops} $domains {
  set share [expr {max(1, int(floor(double($chain_count) * [llength $flops] / $flop_count)))}]
  dict set shares $port $share
  incr given $share
}
while {$given < $chain_count} {
  set fullest ""
  dict for {port flops} $domains {
    set load [expr {double([llength $flops]) / [dict get $shares $port]}]
    if {$fullest eq "" || $load > $fullest_load} {
      set fullest $port
      set fullest_load $load
    }
  }
  dict incr shares $fullest
  incr given
}
if {$given > $chain_count} {
  utl::error FLW 801 "Scan stitch: [dict size $domains] clock domains need more than $chain_count chains."
}

# ORDER BY LOCATION
# A synchronizer's first stage (the register meta of ilex_sync) never ends a chain: where one would, it trades
# places with the flop before it.
set chains {}
dict for {port flops} $domains {
  set stripes [dict get $shares $port]
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $total / $stripes}]
    set last [expr {($stripe + 1) * $total / $stripes - 1}]
    set members [lrange $flops $first $last]
    if {[llength $members] > $max_chain} {
      utl::warn FLW 802 "Scan stitch: a chain of clock $port holds [llength $members] flops, over $max_chain. The level needs more scan ports."
    }
    set middle [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $middle end]]
    set order [lmap flop [concat $up $down] {lindex $flop 3}]
    set end [expr {[llength $order] - 1}]
    if {[string match *meta* [[lindex $order end] getName]] && $end > 0} {
      set order [lreplace $order $end-1 $end [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $order
  }
}

# STITCH
foreach order $chains scan_input $scan_inputs {
  set index [regsub {^scan_in} $scan_input {}]
  set scan_output [$block findBTerm scan_out$index]
  set previous [[$block findBTerm $scan_input] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties each scan output low until this point. The last flop's output also feeds logic, so the port
  # gets a buffer of its own, set down at the pin.
  set tied [$scan_output getNet]
  $scan_output disconnect
  set number [string trim $index {[]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$number]
  set port_net [odb::dbNet_create $block scan_out_net_$number]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $scan_output connect $port_net
  set pin_box [[lindex [$scan_output getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan chain $index: [llength $order] flops, clock [clock_port [[lindex $order 0] findITerm CLK]]"
}
