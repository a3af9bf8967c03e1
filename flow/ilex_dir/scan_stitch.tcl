# SCAN STITCH
# The partitions' chains run through the top from pin to pin, so only the top's own flops are stitched, onto the
# scan inputs that reach no partition. The last of them carries the pclk chain.
# A port reaches its partition through the port buffer.
set block [ord::get_db_block]
set own_ports {}
foreach port [$block getBTerms] {
  if {![string match {scan_in\[*} [$port getName]]} continue
  set into_partition 0
  set nets [list [$port getNet]]
  while {[llength $nets] && !$into_partition} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set into_partition 1
      } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {!$into_partition} {
    lappend own_ports [$port getName]
  }
}
set own_ports [lsort -dictionary $own_ports]
set pclk_port [lindex $own_ports end]
set core_ports [lrange $own_ports 0 end-1]

# The common script hands out chains to the clocks in the order in which it meets their flops. The clock of the
# first flop sets the order of the inputs.
set first_clock ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  while {$first_clock eq "" && $net ne "NULL"} {
    foreach port [$net getBTerms] {
      set first_clock [$port getName]
    }
    set driver_input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_input [[$iterm getInst] findITerm CLK]
        if {$driver_input eq "NULL"} {
          set driver_input [[$iterm getInst] findITerm A]
        }
      }
    }
    set net [expr {$driver_input eq "NULL" ? "NULL" : [$driver_input getNet]}]
  }
  break
}
if {$first_clock eq "pclk"} {
  set ::scan_chain_ports [concat [list $pclk_port] $core_ports]
} else {
  set ::scan_chain_ports [concat $core_ports [list $pclk_port]]
}
source $::env(ILEX_ROOT)/flow/common/scan_stitch.tcl

# The chain's last flop sits behind the scan output's buffer.
set last_port [regsub {^scan_in} $pclk_port scan_out]
set last_net [[$block findBTerm $last_port] getNet]
set last_clock ""
while {$last_net ne "NULL" && $last_clock eq ""} {
  set driver ""
  foreach iterm [$last_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} break
  if {[$driver findITerm CLK] ne "NULL"} {
    set last_clock [clock_port [$driver findITerm CLK]]
  } else {
    set last_net [[$driver findITerm A] getNet]
  }
}
if {$last_clock ne "pclk"} {
  utl::error FLW 811 "Scan chain $last_port is clocked by $last_clock, not by pclk."
}
