# PIN GROUPS
proc ports_matching {block patterns} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

proc edges_of {inst dbu} {
  set box [$inst getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

set cxl_pins [ports_matching $block {m2s_* s2m_*}]
set host_pins [ports_matching $block {hreq_* hrsp_*}]
set snoop_pins [ports_matching $block {snp_*}]
set apb_pins [ports_matching $block {apb_*}]
set clock_pins [ports_matching $block {clk}]
set south_pins [ports_matching $block {pclk rst_n presetn scan_*}]
set assigned [concat $cxl_pins $host_pins $snoop_pins $apb_pins $clock_pins $south_pins]
set other_pins {}
foreach name [ports_matching $block *] {
  if {$name ni $assigned} {
    lappend other_pins $name
  }
}
if {[llength $other_pins]} {
  puts "Pins outside every interface go south: $other_pins"
}

# WEST: CXL.MEM BESIDE THE STRIP
lassign [edges_of [lindex $banks 0] $dbu] - bank_y0 - -
set_io_pin_constraint -pin_names $cxl_pins -region left:0-[format %.3f [expr {$bank_y0 - 1.0}]]

# EAST: HOST AT THE STRIP END, SNOOPS BESIDE THE SNOOP ENGINE
lassign [edges_of [lindex $snoop 0] $dbu] snoop_x0 snoop_y0 snoop_x1 snoop_y1
set_io_pin_constraint -pin_names $host_pins -region right:0-[format %.3f [expr {$snoop_y0 - 1.0}]]
set_io_pin_constraint -pin_names $snoop_pins -region right:[format %.3f $snoop_y0]-[format %.3f $snoop_y1]

# NORTH: APB OVER THE CHANNEL BETWEEN THE FIRST TWO BANKS
lassign [edges_of [lindex $banks 0] $dbu] - - channel_x0 -
lassign [edges_of [lindex $banks 1] $dbu] channel_x1 - - -
set_io_pin_constraint -pin_names $apb_pins \
  -region top:[format %.3f [expr {$channel_x0 + 1.0}]]-[format %.3f [expr {$channel_x1 - 1.0}]]

# SOUTH: PARTITION CHAINS UNDER THEIR PARTITIONS
# A partition's chain passes straight from its pins to the top's, so its scan ports stand under it, not at
# the centre, where the chains of the west banks would cross half the strip against half the cycle.
set partition_scan_pins {}
foreach inst $row {
  set under {}
  foreach name [ports_matching $block {scan_in* scan_out*}] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        lappend under $name
      }
    }
  }
  if {[llength $under] == 0} continue
  lassign [edges_of $inst $dbu] x0 - x1 -
  set_io_pin_constraint -pin_names $under \
    -region bottom:[format %.3f [expr {$x0 + 1.0}]]-[format %.3f [expr {$x1 - 1.0}]]
  lappend partition_scan_pins {*}$under
}

# SOUTH: CLOCK AT THE CENTRE, RESETS, SCAN ENABLE AND THE TOP'S OWN CHAINS
set centre_pins {}
foreach name [concat $south_pins $other_pins] {
  if {$name ni $partition_scan_pins} {
    lappend centre_pins $name
  }
}
set centre_um [expr {$width_um / 2.0}]
set_io_pin_constraint -pin_names $clock_pins \
  -region bottom:[format %.3f [expr {$centre_um - 1.0}]]-[format %.3f [expr {$centre_um + 1.0}]]
set_io_pin_constraint -pin_names $centre_pins \
  -region bottom:[format %.3f [expr {$centre_um - 60.0}]]-[format %.3f [expr {$centre_um + 60.0}]]
